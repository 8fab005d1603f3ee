`timescale 1ns/1ps

module reset_tb;

  import lal_line_pkg::*;

  localparam realtime CORE_PERIOD = 7.518;
  localparam realtime HCLK_PERIOD = 10.0;
  localparam realtime LANE_PERIOD [4] = '{37.647, 18.824, 16.0, 7.758};
  localparam realtime LANE_PHASE [4] = '{0.9, 2.3, 4.1, 5.5};
  localparam int CORE_RESET_CYCLES = 8;
  localparam int HCLK_RESET_CYCLES = 4;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4C41_4C01;
  localparam logic [7:0] D21_4 = 8'h95;
  localparam logic [7:0] D21_5 = 8'hB5;

  // lane N runs at rate code N, lane 3 with 64b/66b
  localparam logic [31:0] LANE_CONFIG [4] = '{32'h01, 32'h11, 32'h21, 32'h33};

  int settle = 0;
  int window = 600;
  initial begin
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("window=%d", window));
  end

  logic clk_core = 0;
  logic hclk = 0;
  logic rxclk0 = 0, rxclk1 = 0, rxclk2 = 0, rxclk3 = 0;

  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  // hclk rises at 9 ns and every 10 ns after
  initial begin
    #4.0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin #(LANE_PHASE[0]); forever #(LANE_PERIOD[0] / 2) rxclk0 = ~rxclk0; end
  initial begin #(LANE_PHASE[1]); forever #(LANE_PERIOD[1] / 2) rxclk1 = ~rxclk1; end
  initial begin #(LANE_PHASE[2]); forever #(LANE_PERIOD[2] / 2) rxclk2 = ~rxclk2; end
  initial begin #(LANE_PHASE[3]); forever #(LANE_PERIOD[3] / 2) rxclk3 = ~rxclk3; end

  logic rst_n = 0;
  logic hresetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  logic [39:0] rx_data0 = '0, rx_data1 = '0, rx_data2 = '0, rx_data3 = '0;
  logic rx_lock0 = 1, rx_lock1 = 1, rx_lock2 = 1, rx_lock3 = 1;
  logic pkt_ready = 1;
  logic hsel = 0, hwrite = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire pkt_valid, pkt_sop, pkt_eop, hreadyout, hresp, irq;
  wire [255:0] pkt_data;
  wire [31:0] pkt_be, hrdata;

  // a single slave, so its own hreadyout closes the bus cycle
  assign hready = hreadyout;

  lal_top dut (.*);

  // idle line: ordered sets of K28.5 D21.4 D21.5 D21.5, idle blocks on lane 3
  lal_serializer lines [4];
  initial for (int lane = 0; lane < 4; lane++) lines[lane] = new();

  function automatic logic [39:0] next_word(int lane);
    line_unit_t unit = '0;
    if (lane == 3) begin
      unit.header = HEADER_CONTROL;
      unit.payload = 64'(TYPE_IDLE);
      while (lines[lane].count < 40) lines[lane].send_block(unit);
    end else begin
      unit.control = 1;
      unit.value = K28_5;
      lines[lane].send_symbol(unit);
      unit.control = 0;
      unit.value = D21_4;
      lines[lane].send_symbol(unit);
      unit.value = D21_5;
      lines[lane].send_symbol(unit);
      lines[lane].send_symbol(unit);
    end
    return lines[lane].word();
  endfunction

  always @(posedge rxclk0) rx_data0 <= next_word(0);
  always @(posedge rxclk1) rx_data1 <= next_word(1);
  always @(posedge rxclk2) rx_data2 <= next_word(2);
  always @(posedge rxclk3) rx_data3 <= next_word(3);

  // resets held from time zero for their minimum lengths; hresetn is
  // released 1 ns after an hclk edge, rst_n between core edges
  realtime core_release, hclk_release;

  initial begin
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    rst_n = 1;
    core_release = $realtime;
  end

  initial begin
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1;
    hclk_release = $realtime;
    if (hclk_release < HCLK_RESET_CYCLES * HCLK_PERIOD - 0.001)
      $fatal(1, "hresetn released at %0.3f ns, under its minimum", hclk_release);
  end

  // outputs are sampled 0.1 ns after every edge of their clock, by when the
  // zero-delay netlist has settled; edges count rising edges after both releases
  int core_edges = 0;
  int hclk_edges = 0;
  int core_unknown = 0;
  int data_unknown = 0;
  int hclk_unknown = 0;
  realtime core_last_unknown = -1;
  realtime hclk_last_unknown = -1;
  int valid_beats = 0;
  int irq_samples = 0;
  bit checking = 0;

  always @(clk_core) begin
    #0.1;
    if (clk_core && rst_n && hresetn) core_edges++;
    if ($isunknown({pkt_valid, pkt_sop, pkt_eop, pkt_be})) core_last_unknown = $realtime;
    if (checking && core_edges > settle) begin
      if ($isunknown({pkt_valid, pkt_sop, pkt_eop, pkt_be})) begin
        if (core_unknown < 5)
          $display("%0.1f ns: pkt_valid %b pkt_sop %b pkt_eop %b pkt_be %h", $realtime, pkt_valid, pkt_sop,
                   pkt_eop, pkt_be);
        core_unknown++;
      end
      if (pkt_valid === 1'b1) begin
        valid_beats++;
        if ($isunknown(pkt_data)) data_unknown++;
      end
    end
  end

  always @(hclk) begin
    #0.1;
    if (hclk && rst_n && hresetn) hclk_edges++;
    if ($isunknown({hreadyout, hresp, irq})) hclk_last_unknown = $realtime;
    if (checking && hclk_edges > settle) begin
      if ($isunknown({hreadyout, hresp, irq})) begin
        if (hclk_unknown < 5)
          $display("%0.1f ns: hreadyout %b hresp %b irq %b", $realtime, hreadyout, hresp, irq);
        hclk_unknown++;
      end
      if (irq === 1'b1) irq_samples++;
    end
  end

  // AHB-Lite master, one transfer at a time, driving 1 ns after the edge
  int errors = 0;
  int read_unknown = 0;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read);
    int waits = 0;
    @(posedge hclk);
    #1.0;
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(posedge hclk); while (hreadyout !== 1'b1 && ++waits < 100);
    #1.0;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? data : '0;
    waits = 0;
    do @(posedge hclk); while (hreadyout !== 1'b1 && ++waits < 100);
    if (waits >= 100) $error("AHB-Lite transfer to %03h did not end", address);
    if (hresp === 1'b1) errors++;
    read = hrdata;
    if (!write && $isunknown(read)) read_unknown++;
  endtask

  function automatic logic [11:0] lane_config_address(int lane);
    return 12'h100 + 12'h20 * lane;
  endfunction

  function automatic logic [11:0] lane_status_address(int lane);
    return 12'h108 + 12'h20 * lane;
  endfunction

  logic [31:0] identity = '0;
  logic [31:0] status [4];

  initial begin
    logic [31:0] ignored;
    wait (rst_n && hresetn);
    checking = 1;

    // program every lane, then read while the sequencer brings them up
    repeat (8) @(posedge clk_core);
    transfer(0, REG_ID, '0, identity);
    transfer(1, REG_IRQ_ENABLE, 32'h3FFF, ignored);
    for (int lane = 0; lane < 4; lane++) transfer(1, lane_config_address(lane), LANE_CONFIG[lane], ignored);
    while (core_edges < settle + window) begin
      for (int lane = 0; lane < 4; lane++) transfer(0, lane_status_address(lane), '0, status[lane]);
      repeat (10) @(posedge hclk);
    end
    checking = 0;

    $display("rst_n released at %0.3f ns, hresetn at %0.3f ns", core_release, hclk_release);
    $display("outputs checked at both edges from rising edge %0d after both releases, over %0d clk_core and %0d hclk cycles",
             settle + 1, core_edges - settle, hclk_edges - settle);
    $display("last unknown sample from time zero: packet bus controls %s, AHB-Lite controls %s",
             core_last_unknown < 0 ? "none" : $sformatf("%0.3f ns", core_last_unknown),
             hclk_last_unknown < 0 ? "none" : $sformatf("%0.3f ns", hclk_last_unknown));
    $display("unknown: packet bus controls %0d, AHB-Lite controls %0d, pkt_data in valid beats %0d",
             core_unknown, hclk_unknown, data_unknown);
    $display("valid beat samples %0d, irq high samples %0d, AHB-Lite errors %0d, unknown read data %0d",
             valid_beats, irq_samples, errors, read_unknown);
    $display("ID %h, lane status %h %h %h %h", identity, status[0], status[1], status[2], status[3]);
    if (core_unknown || hclk_unknown || data_unknown || read_unknown)
      $error("reset: control outputs unknown after reset");
    else if (identity !== ID_VALUE) $error("reset: ID reads %h, not %h", identity, ID_VALUE);
    else $display("four-state reset: PASS");
    $finish;
  end

  initial begin
    #(CORE_PERIOD * (window + 400));
    $fatal(1, "reset run did not finish");
  end

endmodule
