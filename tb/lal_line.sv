package lal_line_pkg;

  // deliberate line faults
  localparam logic [2:0] FAULT_NONE = 3'd0;
  localparam logic [2:0] FAULT_CODE = 3'd1;
  localparam logic [2:0] FAULT_DISPARITY = 3'd2;

  // marks that a test can watch on the wire
  localparam logic [1:0] MARK_NONE = 2'd0;
  localparam logic [1:0] MARK_START = 2'd1;
  localparam logic [1:0] MARK_END = 2'd2;
  localparam logic [1:0] MARK_FIRST = 2'd3;

  // one symbol (8b/10b) or one block (64b/66b) for one lane
  typedef struct packed {
    logic        control;
    logic [7:0]  value;
    logic [1:0]  header;
    logic [63:0] payload;
    logic [2:0]  fault;
    logic [1:0]  mark;
  } line_unit_t;

  // k characters
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K30_7 = 8'hFE;

  // 64b/66b sync headers, bit 0 first on the wire
  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  // 64b/66b block types
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_ORDERED = 8'h4B;

  function automatic logic [7:0] terminate_type(input int data_bytes);
    case (data_bytes)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  // 5b/6b codes of the RD- column, written abcdei with a as the MSB
  function automatic logic [5:0] code6(input logic [4:0] x);
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b codes of the RD- column, written fghj with f as the MSB
  function automatic logic [3:0] code4_data(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] code4_control(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b0110;
      3'd2: return 4'b1010;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b0101;
      3'd6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  // abcdei fghj written with a as the MSB, returned with a in bit 0 (first on the wire)
  function automatic logic [9:0] wire_order(input logic [9:0] written);
    logic [9:0] symbol;
    for (int i = 0; i < 10; i++) begin
      symbol[i] = written[9 - i];
    end
    return symbol;
  endfunction

  function automatic bit is_valid_control(input logic [7:0] value);
    return value[4:0] == 5'd28 || value == K23_7 || value == K27_7 || value == K29_7 || value == K30_7;
  endfunction

  // disparity is 1 for RD+; the result is in wire order
  function automatic logic [9:0] encode_8b10b(input logic [7:0] value, input logic control, input logic disparity_in,
                                             output logic disparity_out);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic disparity;

    x = value[4:0];
    y = value[7:5];
    disparity = disparity_in;

    six = (control && x == 5'd28) ? 6'b001111 : code6(x);
    if (disparity && ($countones(six) != 3 || six == 6'b111000)) begin
      six = ~six;
    end
    if ($countones(six) != 3) begin
      disparity = ~disparity;
    end

    if (control) begin
      four = code4_control(y);
      if (disparity) begin
        four = ~four;
      end
    end else begin
      four = code4_data(y);
      // alternate y = 7 form, to avoid a run of five
      if (y == 3'd7 && ((!disparity && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                        (disparity && (x == 5'd11 || x == 5'd13 || x == 5'd14)))) begin
        four = 4'b0111;
      end
      if (disparity && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7)) begin
        four = ~four;
      end
    end
    if ($countones(four) != 2) begin
      disparity = ~disparity;
    end

    disparity_out = disparity;
    return wire_order({six, four});
  endfunction

  // running disparity after a received symbol: the sign of its last unbalanced sub-block
  function automatic logic disparity_after(input logic [9:0] symbol, input logic disparity_in);
    int ones_six;
    int ones_four;
    ones_six = $countones(symbol[5:0]);
    ones_four = $countones(symbol[9:6]);
    if (ones_four != 2) begin
      return ones_four > 2;
    end
    if (ones_six != 3) begin
      return ones_six > 3;
    end
    return disparity_in;
  endfunction

  // invalid 10-bit codes (6b sub-block 111100 or 000011) with a balanced 4b part; neither builds a comma
  // next to K28.5 of the matching disparity, so the receiver's symbol boundary stays put
  localparam logic [9:0] CODE_FAULT_MINUS = 10'b1010_001111;
  localparam logic [9:0] CODE_FAULT_PLUS = 10'b0101_110000;

  function automatic bit is_comma(input logic [6:0] bits);
    return bits == 7'b1111100 || bits == 7'b0000011;
  endfunction

  class lal_rng;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      if (state == 0) begin
        state = 32'h1234_5678;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // serializer of one lane: symbols or blocks in, 40-bit words out, bit 0 first
  class lal_serializer;
    logic [191:0] bits;
    int count;
    logic disparity;
    logic [57:0] scrambler;
    logic [9:0] last_symbol;
    bit comma_fault;
    bit marked;
    logic [1:0] marked_kind;

    function new();
      bits = '0;
      count = 0;
      disparity = 1'b0;
      scrambler = '1;
      last_symbol = 10'b0101010101;
      comma_fault = 0;
      marked = 0;
      marked_kind = MARK_NONE;
    endfunction

    // start afresh after a lane clock restart; the filler alternates, so it holds no comma
    function void restart(logic [57:0] seed, int offset);
      bits = '0;
      count = 0;
      disparity = 1'b0;
      scrambler = seed;
      last_symbol = 10'b0101010101;
      for (int i = 0; i < offset; i++) begin
        push(66'(i % 2), 1);
      end
    endfunction

    function void push(logic [65:0] value, int width);
      logic [191:0] wide;
      wide = 192'(value) & ((192'd1 << width) - 1);
      bits = bits | (wide << count);
      count = count + width;
    endfunction

    function void send_symbol(line_unit_t unit);
      logic [9:0] symbol;
      logic next_disparity;
      logic [19:0] pair;

      case (unit.fault)
        FAULT_CODE: begin
          symbol = disparity ? CODE_FAULT_PLUS : CODE_FAULT_MINUS;
          next_disparity = disparity_after(symbol, disparity);
        end
        FAULT_DISPARITY: begin
          // D.0.0 in the column of the other disparity
          symbol = encode_8b10b(8'h00, 1'b0, ~disparity, next_disparity);
          next_disparity = disparity_after(symbol, disparity);
        end
        default: begin
          symbol = encode_8b10b(unit.value, unit.control, disparity, next_disparity);
        end
      endcase

      // a comma anywhere but at this symbol's start would move the receiver's boundary
      pair = {symbol, last_symbol};
      for (int start = 4; start <= 13; start++) begin
        if (start != 10 && is_comma(pair[start +: 7])) begin
          comma_fault = 1;
        end
      end

      disparity = next_disparity;
      last_symbol = symbol;
      push(66'(symbol), 10);
    endfunction

    function void send_block(line_unit_t unit);
      logic [63:0] scrambled;
      logic bit_out;
      for (int n = 0; n < 64; n++) begin
        bit_out = unit.payload[n] ^ scrambler[38] ^ scrambler[57];
        scrambler = {scrambler[56:0], bit_out};
        scrambled[n] = bit_out;
      end
      push({scrambled, unit.header}, 66);
    endfunction

    function logic [39:0] word();
      logic [39:0] result;
      result = bits[39:0];
      bits = bits >> 40;
      count = count - 40;
      return result;
    endfunction
  endclass

endpackage
