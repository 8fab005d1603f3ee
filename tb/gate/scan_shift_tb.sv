`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 40.0;
  localparam realtime PHASE = 3.0;
  localparam int MARGIN = 256;
  localparam int RESET_CYCLES = 4;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  // clocks in the order of CHAIN_CLOCK: clk_core, hclk, rxclk0 to rxclk3
  logic [5:0] clocks = '0;
  for (genvar index = 0; index < 6; index++) begin : clock
    initial begin
      #(PHASE * index);
      forever #(PERIOD / 2) clocks[index] = ~clocks[index];
    end
  end

  wire clk_core = clocks[0];
  wire hclk = clocks[1];
  wire rxclk0 = clocks[2];
  wire rxclk1 = clocks[3];
  wire rxclk2 = clocks[4];
  wire rxclk3 = clocks[5];

  logic rst_n = 0;
  logic hresetn = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  logic [39:0] rx_data0 = '0, rx_data1 = '0, rx_data2 = '0, rx_data3 = '0;
  logic rx_lock0 = 0, rx_lock1 = 0, rx_lock2 = 0, rx_lock3 = 0;
  logic pkt_ready = 0;
  logic hsel = 0, hwrite = 0, hready = 1;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  wire pkt_valid, pkt_sop, pkt_eop, hreadyout, hresp, irq;
  wire [255:0] pkt_data;
  wire [31:0] pkt_be, hrdata;

  lal_top dut (.*);

  // every chain shifts from the same start; scan_in changes on the falling
  // edge of its chain's clock, and scan_out is sampled there before it
  logic shifting = 0;
  int done = 0;
  int wrong [CHAINS];
  int stale [CHAINS];
  int apparent [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    localparam int LENGTH = CHAIN_LENGTH[chain];
    bit sent [CYCLES];
    logic seen [CYCLES];
    int count = 0;
    bit [31:0] state;

    initial state = $urandom | 32'h1;

    always @(negedge clocks[CHAIN_CLOCK[chain]]) begin
      if (shifting && count < CYCLES) begin
        seen[count] = scan_out[chain];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[count] = state[0];
        scan_in[chain] = state[0];
        count++;
      end
    end

    function automatic int mismatches(int delay);
      int wrong = 0;
      for (int cycle = delay; cycle < CYCLES; cycle++)
        if (seen[cycle] !== (sent[cycle - delay] ^ CHAIN_INVERTED[chain])) wrong++;
      return wrong;
    endfunction

    function automatic int unreset();
      int wrong = 0;
      for (int cycle = 0; cycle < LENGTH; cycle++)
        if (seen[cycle] !== CHAIN_INVERTED[chain]) wrong++;
      return wrong;
    endfunction

    function automatic int apparent_length();
      for (int delay = 0; delay <= LENGTH + MARGIN / 2; delay++)
        if (mismatches(delay) == 0) return delay;
      return -1;
    endfunction

    initial begin
      wait (count == CYCLES);
      wrong[chain] = mismatches(LENGTH);
      stale[chain] = unreset();
      apparent[chain] = wrong[chain] || stale[chain] ? apparent_length() : LENGTH;
      done++;
    end
  end

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] < 1) $fatal(1, "chain %0d has no traced length", chain);

    // reset in the shift mode, released between clock edges
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(PERIOD / 4);
    rst_n = 1;
    hresetn = 1;
    @(posedge clk_core);
    shifting = 1;
  end

  initial begin
    #(PERIOD * (CYCLES + RESET_CYCLES + 10));
    $fatal(1, "shift did not finish: %0d of %0d chains done", done, CHAINS);
  end

  string names [6] = '{"clk_core", "hclk", "rxclk0", "rxclk1", "rxclk2", "rxclk3"};

  initial begin
    static int failed = 0;
    wait (done == CHAINS);
    $display("chain     clock  length  compared  wrong  unreset  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      result = "PASS";
      if (wrong[chain] || stale[chain]) begin
        result = apparent[chain] < 0 ? "FAIL, matches no length" : $sformatf("FAIL, shifts as length %0d", apparent[chain]);
        failed++;
      end
      $display("%5d  %8s  %6d  %8d  %5d  %7d  %s", chain, names[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain],
               CYCLES - CHAIN_LENGTH[chain], wrong[chain], stale[chain], result);
    end
    if (failed) $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan shift: all %0d chains PASS", CHAINS);
    $finish;
  end

endmodule
