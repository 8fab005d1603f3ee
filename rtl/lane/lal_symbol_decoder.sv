module lal_symbol_decoder (
  input  logic [9:0] symbol,
  output logic [7:0] value,
  output logic       control,
  output logic       code_error,
  output logic       needs_negative,
  output logic       needs_positive,
  output logic       sets_positive_6b,
  output logic       sets_negative_6b,
  output logic       sets_positive_4b,
  output logic       sets_negative_4b
);

  // column codes: a sub-block valid only at RD-, only at RD+, or at both
  localparam logic [1:0] COLUMN_NONE = 2'b00;
  localparam logic [1:0] COLUMN_NEGATIVE = 2'b01;
  localparam logic [1:0] COLUMN_POSITIVE = 2'b10;
  localparam logic [1:0] COLUMN_BOTH = 2'b11;

  logic [5:0] abcdei;
  logic [7:0] table_6b;
  logic [6:0] table_4b;
  logic [3:0] fghj;
  logic [4:0] value_5b;
  logic [1:0] column_6b;
  logic       k28_6b;
  logic       k_x7_6b;
  logic       alternate_ok_6b;
  logic       primary_negative_bad_6b;
  logic       primary_positive_bad_6b;
  logic       alternate_negative_ok_6b;
  logic       alternate_positive_ok_6b;
  logic [3:0] fghj_lookup;
  logic [2:0] value_3b;
  logic [1:0] column_lookup;
  logic [1:0] column_4b;
  logic       complemented;
  logic       primary_7;
  logic       alternate_7;
  logic [2:0] ones_6b;
  logic [2:0] ones_4b;
  logic       column_mismatch;
  logic       rule_7_violation;

  // bit a is the first received
  assign abcdei = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign fghj = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 5b/6b table
  always_comb begin
    case (abcdei)
      6'b100111: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd0};
      6'b011000: table_6b = {1'b0, COLUMN_POSITIVE, 5'd0};
      6'b011101: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd1};
      6'b100010: table_6b = {1'b0, COLUMN_POSITIVE, 5'd1};
      6'b101101: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd2};
      6'b010010: table_6b = {1'b0, COLUMN_POSITIVE, 5'd2};
      6'b110001: table_6b = {1'b0, COLUMN_BOTH, 5'd3};
      6'b110101: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd4};
      6'b001010: table_6b = {1'b0, COLUMN_POSITIVE, 5'd4};
      6'b101001: table_6b = {1'b0, COLUMN_BOTH, 5'd5};
      6'b011001: table_6b = {1'b0, COLUMN_BOTH, 5'd6};
      6'b111000: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd7};
      6'b000111: table_6b = {1'b0, COLUMN_POSITIVE, 5'd7};
      6'b111001: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd8};
      6'b000110: table_6b = {1'b0, COLUMN_POSITIVE, 5'd8};
      6'b100101: table_6b = {1'b0, COLUMN_BOTH, 5'd9};
      6'b010101: table_6b = {1'b0, COLUMN_BOTH, 5'd10};
      6'b110100: table_6b = {1'b0, COLUMN_BOTH, 5'd11};
      6'b001101: table_6b = {1'b0, COLUMN_BOTH, 5'd12};
      6'b101100: table_6b = {1'b0, COLUMN_BOTH, 5'd13};
      6'b011100: table_6b = {1'b0, COLUMN_BOTH, 5'd14};
      6'b010111: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd15};
      6'b101000: table_6b = {1'b0, COLUMN_POSITIVE, 5'd15};
      6'b011011: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd16};
      6'b100100: table_6b = {1'b0, COLUMN_POSITIVE, 5'd16};
      6'b100011: table_6b = {1'b0, COLUMN_BOTH, 5'd17};
      6'b010011: table_6b = {1'b0, COLUMN_BOTH, 5'd18};
      6'b110010: table_6b = {1'b0, COLUMN_BOTH, 5'd19};
      6'b001011: table_6b = {1'b0, COLUMN_BOTH, 5'd20};
      6'b101010: table_6b = {1'b0, COLUMN_BOTH, 5'd21};
      6'b011010: table_6b = {1'b0, COLUMN_BOTH, 5'd22};
      6'b111010: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd23};
      6'b000101: table_6b = {1'b0, COLUMN_POSITIVE, 5'd23};
      6'b110011: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd24};
      6'b001100: table_6b = {1'b0, COLUMN_POSITIVE, 5'd24};
      6'b100110: table_6b = {1'b0, COLUMN_BOTH, 5'd25};
      6'b010110: table_6b = {1'b0, COLUMN_BOTH, 5'd26};
      6'b110110: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd27};
      6'b001001: table_6b = {1'b0, COLUMN_POSITIVE, 5'd27};
      6'b001110: table_6b = {1'b0, COLUMN_BOTH, 5'd28};
      6'b101110: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd29};
      6'b010001: table_6b = {1'b0, COLUMN_POSITIVE, 5'd29};
      6'b011110: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd30};
      6'b100001: table_6b = {1'b0, COLUMN_POSITIVE, 5'd30};
      6'b101011: table_6b = {1'b0, COLUMN_NEGATIVE, 5'd31};
      6'b010100: table_6b = {1'b0, COLUMN_POSITIVE, 5'd31};
      6'b001111: table_6b = {1'b1, COLUMN_NEGATIVE, 5'd28};
      6'b110000: table_6b = {1'b1, COLUMN_POSITIVE, 5'd28};
      default: table_6b = {1'b0, COLUMN_NONE, 5'd0};
    endcase
  end

  assign k28_6b = table_6b[7];
  assign column_6b = table_6b[6:5];
  assign value_5b = table_6b[4:0];

  // sub-blocks that may carry the x.7 alternates
  assign k_x7_6b = !k28_6b && (value_5b == 5'd23 || value_5b == 5'd27 || value_5b == 5'd29 || value_5b == 5'd30)
                   && column_6b != COLUMN_NONE;
  assign primary_negative_bad_6b = column_6b == COLUMN_BOTH && (value_5b == 5'd17 || value_5b == 5'd18 || value_5b == 5'd20);
  assign primary_positive_bad_6b = column_6b == COLUMN_BOTH && (value_5b == 5'd11 || value_5b == 5'd13 || value_5b == 5'd14);
  assign alternate_negative_ok_6b = primary_negative_bad_6b || k_x7_6b || k28_6b;
  assign alternate_positive_ok_6b = primary_positive_bad_6b || k_x7_6b || k28_6b;
  assign alternate_ok_6b = fghj == 4'b0111 ? alternate_negative_ok_6b : alternate_positive_ok_6b;

  // K28 with RD+ carries the complement of its RD- 4b sub-block
  assign complemented = k28_6b && abcdei == 6'b110000;
  assign fghj_lookup = complemented ? ~fghj : fghj;

  // 3b/4b table
  always_comb begin
    case (fghj_lookup)
      4'b1011: table_4b = {1'b0, 1'b0, COLUMN_NEGATIVE, 3'd0};
      4'b0100: table_4b = {1'b0, 1'b0, COLUMN_POSITIVE, 3'd0};
      4'b1001: table_4b = {1'b0, 1'b0, COLUMN_BOTH, 3'd1};
      4'b0101: table_4b = {1'b0, 1'b0, COLUMN_BOTH, 3'd2};
      4'b1100: table_4b = {1'b0, 1'b0, COLUMN_NEGATIVE, 3'd3};
      4'b0011: table_4b = {1'b0, 1'b0, COLUMN_POSITIVE, 3'd3};
      4'b1101: table_4b = {1'b0, 1'b0, COLUMN_NEGATIVE, 3'd4};
      4'b0010: table_4b = {1'b0, 1'b0, COLUMN_POSITIVE, 3'd4};
      4'b1010: table_4b = {1'b0, 1'b0, COLUMN_BOTH, 3'd5};
      4'b0110: table_4b = {1'b0, 1'b0, COLUMN_BOTH, 3'd6};
      4'b1110: table_4b = {1'b0, 1'b1, COLUMN_NEGATIVE, 3'd7};
      4'b0001: table_4b = {1'b0, 1'b1, COLUMN_POSITIVE, 3'd7};
      4'b0111: table_4b = {1'b1, 1'b0, COLUMN_NEGATIVE, 3'd7};
      4'b1000: table_4b = {1'b1, 1'b0, COLUMN_POSITIVE, 3'd7};
      default: table_4b = {1'b0, 1'b0, COLUMN_NONE, 3'd0};
    endcase
  end

  assign alternate_7 = table_4b[6];
  assign primary_7 = table_4b[5];
  assign column_lookup = table_4b[4:3];
  assign value_3b = table_4b[2:0];

  // complementing a sub-block swaps its column
  assign column_4b = (complemented && ^column_lookup) ? ~column_lookup : column_lookup;

  // disparity forcing of each sub-block, valid or not
  always_comb begin
    ones_6b = 3'd0;
    for (int i = 0; i < 6; i++) begin
      ones_6b = ones_6b + {2'b00, abcdei[i]};
    end
    ones_4b = 3'd0;
    for (int i = 0; i < 4; i++) begin
      ones_4b = ones_4b + {2'b00, fghj[i]};
    end
  end

  assign sets_positive_6b = ones_6b > 3'd3 || abcdei == 6'b000111;
  assign sets_negative_6b = ones_6b < 3'd3 || abcdei == 6'b111000;
  assign sets_positive_4b = ones_4b > 3'd2 || fghj == 4'b0011;
  assign sets_negative_4b = ones_4b < 3'd2 || fghj == 4'b1100;

  // the 4b sub-block must suit the disparity left by an unbalanced 6b sub-block
  assign column_mismatch = column_6b != COLUMN_BOTH
                           && ((column_4b == COLUMN_NEGATIVE && sets_positive_6b)
                               || (column_4b == COLUMN_POSITIVE && !sets_positive_6b));

  // x.7 rules: the alternate only where the primary would run five, and always in K characters
  assign rule_7_violation = (primary_7 && k28_6b)
                            || (primary_7 && fghj == 4'b1110 && primary_negative_bad_6b)
                            || (primary_7 && fghj == 4'b0001 && primary_positive_bad_6b)
                            || (alternate_7 && !k28_6b && !alternate_ok_6b);

  assign code_error = column_6b == COLUMN_NONE || column_4b == COLUMN_NONE || column_mismatch || rule_7_violation;
  assign control = k28_6b || (k_x7_6b && alternate_7);
  assign value = {value_3b, value_5b};

  // required running disparity before the symbol
  always_comb begin
    needs_negative = 1'b0;
    needs_positive = 1'b0;
    if (column_6b == COLUMN_NEGATIVE) begin
      needs_negative = 1'b1;
    end else if (column_6b == COLUMN_POSITIVE) begin
      needs_positive = 1'b1;
    end else if (column_4b == COLUMN_NEGATIVE) begin
      needs_negative = 1'b1;
    end else if (column_4b == COLUMN_POSITIVE) begin
      needs_positive = 1'b1;
    end
  end

endmodule
