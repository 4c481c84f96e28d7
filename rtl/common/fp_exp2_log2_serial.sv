// Iterative exp2 and log2 on shared tables and one accumulator, for units
// that need a few results a row. With log low, y is the weight
// fx(exp2(x), 24), and with log high, y is log2(x). Both read a table entry
// and its neighbour, form base * 2^15 + step * r + rounding by fifteen
// shift-and-add steps on the fraction bits, and keep the part above bit 15.
// A weight is then packed directly, and a log is normalised one place a
// cycle and rounded. y is valid in the done cycle and stays until the next
// start.
module fp_exp2_log2_serial (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        log,
  input  logic [31:0] x,
  output logic        busy,
  output logic        done,
  output logic [31:0] y
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOOKUP = 3'd1;
  localparam logic [2:0] STATE_BASE = 3'd2;
  localparam logic [2:0] STATE_STEP = 3'd3;
  localparam logic [2:0] STATE_PRODUCT = 3'd4;
  localparam logic [2:0] STATE_FLOOR = 3'd5;
  localparam logic [2:0] STATE_NORMALISE = 3'd6;

  // exp2 input: floor(-x * 2^16) splits into n, i and r
  logic [7:0] exp_field;
  logic [23:0] mant;
  logic at_least_25;
  logic [7:0] shift;
  logic [20:0] fixed;

  assign exp_field = x[30:23] == 8'hFF ? 8'hFE : x[30:23];
  assign mant = {1'b1, x[22:0] | {23{x[30:23] == 8'hFF}}};
  assign at_least_25 = exp_field > 8'd131 || (exp_field == 8'd131 && mant >= 24'hC8_0000);
  assign shift = 8'd134 - exp_field;

  always_comb begin
    fixed = 21'(mant >> shift[4:0]);
    if (!x[31] || exp_field < 8'd110) begin
      fixed = 21'd0;
    end
  end

  // log2 input: unbiased exponent e, i and r from the fraction
  logic [31:0] value;
  logic below_one;

  assign value = fp_pkg::fp32_read(x);
  assign below_one = value[31] || value[30:23] < 8'd127;

  // control
  logic [2:0] state;
  logic [4:0] count;
  logic take;
  logic function_log;
  logic zero;
  logic [8:0] index;
  logic [14:0] fraction;
  logic [6:0] scale;
  logic [46:0] accumulator;
  logic [17:0] step;
  logic product_last;
  logic normal_last;

  assign take = start && !busy;
  assign busy = state != STATE_IDLE;
  assign product_last = state == STATE_PRODUCT && count == 5'd14;
  assign normal_last = state == STATE_NORMALISE && (accumulator[46] || count == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      done <= 1'b0;
    end else begin
      done <= (product_last && !function_log) || normal_last;
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_LOOKUP;
          end
        end
        STATE_LOOKUP: state <= STATE_BASE;
        STATE_BASE: state <= STATE_STEP;
        STATE_STEP: state <= STATE_PRODUCT;
        STATE_PRODUCT: begin
          if (product_last) begin
            state <= function_log ? STATE_FLOOR : STATE_IDLE;
          end
        end
        STATE_FLOOR: state <= STATE_NORMALISE;
        default: begin
          if (normal_last) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // tables
  // Each table is a ROM of 256 words with its last entry (index 256) apart,
  // and the two reads are combined by AND and OR rather than a select. Both
  // keep every ROM under the size that the flow maps to gates, which a
  // 9-bit index or a merged table would exceed.
  logic [24:0] exp2_word [0:255];
  logic [24:0] log2_word [0:255];
  logic [24:0] table_end;
  logic [24:0] entry;

  for (genvar word = 0; word < 256; word++) begin : g_table
    assign exp2_word[word] = fp_tables_pkg::exp2_entry(word);
    assign log2_word[word] = fp_tables_pkg::log2_entry(word);
  end

  assign table_end = function_log ? fp_tables_pkg::log2_entry(256) : fp_tables_pkg::exp2_entry(256);

  always_comb begin
    entry = (exp2_word[index[7:0]] & {25{!function_log}}) | (log2_word[index[7:0]] & {25{function_log}});
    if (index[8]) begin
      entry = table_end;
    end
  end

  // base and step
  // The table word is registered, so the ROM and the subtraction fall in
  // different cycles. The log base carries e above bit 24, so its table part
  // is bits 23:0 (every log2 entry below index 256 is under 2^24).
  logic [24:0] entry_held;
  logic [24:0] base;
  logic [25:0] difference;

  always_ff @(posedge clk) begin
    entry_held <= entry;
  end

  assign base = {accumulator[24] && !function_log, accumulator[23:0]};
  assign difference = {1'b0, entry_held} - {1'b0, base};

  // One shift-and-add step. The rounding constant enters as carries, 2^14
  // for log2 in the first step and 2^14 - 2^7 for exp2 in steps 1 to 7,
  // which weighs 127 after the eight-place shift of the exp2 fraction.
  logic carry_in;
  logic [46:0] addend;
  logic [46:0] doubled;

  assign carry_in = state == STATE_PRODUCT && (function_log ? count == 5'd0 : count != 5'd0 && count <= 5'd7);
  assign addend = state == STATE_PRODUCT && fraction[14] ? {{29{step[17]}}, step} : 47'd0;
  assign doubled = {accumulator[45:0], 1'b0} + addend + 47'(carry_in);

  always_ff @(posedge clk) begin
    if (take) begin
      function_log <= log;
      if (log) begin
        zero <= below_one;
        index <= {1'b0, value[22:15]};
        fraction <= value[14:0];
        scale <= 7'(value[30:23] - 8'd127);
      end else begin
        zero <= x[31] && at_least_25;
        index <= {1'b0, fixed[15:8]};
        fraction <= {fixed[7:0], 7'd0};
        scale <= {2'b00, fixed[20:16]};
      end
    end

    case (state)
      STATE_LOOKUP: begin
        index <= index + 9'd1;
      end
      STATE_BASE: begin
        accumulator <= function_log ? {16'd0, scale, entry_held[23:0]} : {22'd0, entry_held};
      end
      STATE_STEP: begin
        step <= difference[17:0];
        count <= 5'd0;
      end
      STATE_PRODUCT: begin
        accumulator <= doubled;
        fraction <= {fraction[13:0], 1'b0};
        count <= product_last ? 5'd0 : count + 5'd1;
      end
      STATE_FLOOR: begin
        accumulator[14:0] <= 15'd0;
      end
      STATE_NORMALISE: begin
        if (!normal_last) begin
          accumulator <= doubled;
          count <= count + 5'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // weight: Y in [2^23, 2^24] and E = Y >> n, packed without rounding
  logic [24:0] level;
  logic [4:0] places;
  logic [22:0] kept;
  logic [31:0] weight;

  assign level = accumulator[39:15];
  assign places = scale[4:0];
  assign kept = level[22:0] & ~((23'd1 << places) - 23'd1);

  always_comb begin
    if (level[24]) begin
      weight = {1'b0, 8'd127 - {3'd0, places}, 23'd0};
    end else begin
      weight = {1'b0, 8'd126 - {3'd0, places}, kept};
    end
    if (zero || (!level[24] && places >= 5'd24)) begin
      weight = 32'h0000_0000;
    end
  end

  // log: round the normalised value to 24 bits
  logic [23:0] log_mant;
  logic increment;
  logic [24:0] rounded;
  logic [7:0] log_exp;
  logic [31:0] log_result;

  assign log_mant = accumulator[46:23];
  assign increment = accumulator[22] && (accumulator[21:15] != 7'd0 || log_mant[0]);
  assign rounded = {1'b0, log_mant} + {24'd0, increment};
  assign log_exp = 8'd134 - {3'd0, count} + {7'd0, rounded[24]};
  assign log_result = zero || !accumulator[46] ? 32'h0000_0000 : {1'b0, log_exp, rounded[22:0]};

  assign y = function_log ? log_result : weight;

endmodule
