// Bit-exact testbench of the FP32 units against the reference model vectors
`timescale 1ns / 1ps

module fp_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // fp_from_fixed formats, in the order of the vector generator
  localparam int FX_COUNT = 6;
  localparam int FX_WIDTH [0:FX_COUNT - 1] = '{47, 43, 30, 26, 40, 64};
  localparam int FX_FRAC [0:FX_COUNT - 1] = '{33, 18, 24, 24, 150, -70};

  // every unit sees the same operands
  logic [63:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] mul_y;
  logic [31:0] add_y;
  logic [24:0] exp2_e;
  logic [31:0] log2_y;
  logic [31:0] fx_y [0:FX_COUNT - 1];

  fp32_mul u_mul (
    .clk(clk),
    .a(operand_a[31:0]),
    .b(operand_b),
    .y(mul_y)
  );

  fp32_add u_add (
    .clk(clk),
    .a(operand_a[31:0]),
    .b(operand_b),
    .y(add_y)
  );

  fp_exp2 u_exp2 (
    .clk(clk),
    .x(operand_a[31:0]),
    .e(exp2_e)
  );

  fp_log2 u_log2 (
    .clk(clk),
    .l(operand_a[31:0]),
    .y(log2_y)
  );

  for (genvar format = 0; format < FX_COUNT; format++) begin : g_fx
    fp_from_fixed #(
      .WIDTH(FX_WIDTH[format]),
      .FRAC(FX_FRAC[format])
    ) u_fx (
      .clk(clk),
      .x(operand_a[FX_WIDTH[format] - 1:0]),
      .y(fx_y[format])
    );
  end

  logic rst_n;
  logic recip_start;
  logic recip_busy;
  logic recip_done;
  logic [31:0] recip_y;

  fp32_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(recip_start),
    .a(operand_a[31:0]),
    .busy(recip_busy),
    .done(recip_done),
    .y(recip_y)
  );

  logic recip_radix2_start;
  logic recip_radix2_busy;
  logic recip_radix2_done;
  logic [31:0] recip_radix2_y;

  fp32_recip_radix2 u_recip_radix2 (
    .clk(clk),
    .rst_n(rst_n),
    .start(recip_radix2_start),
    .a(operand_a[31:0]),
    .busy(recip_radix2_busy),
    .done(recip_radix2_done),
    .y(recip_radix2_y)
  );

  logic mul_serial_start;
  logic mul_serial_busy;
  logic mul_serial_done;
  logic [31:0] mul_serial_y;

  fp32_mul_serial u_mul_serial (
    .clk(clk),
    .rst_n(rst_n),
    .start(mul_serial_start),
    .a(operand_a[31:0]),
    .b(operand_b),
    .busy(mul_serial_busy),
    .done(mul_serial_done),
    .y(mul_serial_y)
  );

  logic table_start;
  logic table_log;
  logic table_busy;
  logic table_done;
  logic [31:0] table_y;

  fp_exp2_log2_serial u_exp2_log2 (
    .clk(clk),
    .rst_n(rst_n),
    .start(table_start),
    .log(table_log),
    .x(operand_a[31:0]),
    .busy(table_busy),
    .done(table_done),
    .y(table_y)
  );

  // vector files
  string cases;
  int passed;
  int failed;
  int op_passed;
  int op_failed;
  logic [63:0] first [$];
  logic [63:0] second [$];
  logic [63:0] third [$];

  // Lines starting with # are comments. A missing or empty file counts as a failure.
  task automatic load(input string name, input int columns);
    int file;
    int fields;
    string line;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [63:0] word_c;
    first.delete();
    second.delete();
    third.delete();
    file = $fopen({cases, "/", name}, "r");
    if (file == 0) begin
      $display("%s: cannot open %s/%s", name, cases, name);
      failed++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (columns == 3) begin
        fields = $sscanf(line, "%h %h %h", word_a, word_b, word_c);
      end else begin
        fields = $sscanf(line, "%h %h", word_a, word_b);
      end
      if (fields != columns) begin
        $display("%s: bad line %s", name, line);
        failed++;
        continue;
      end
      first.push_back(word_a);
      second.push_back(columns == 3 ? word_b : 64'd0);
      third.push_back(columns == 3 ? word_c : word_b);
    end
    $fclose(file);
    if (first.size() == 0) begin
      $display("%s: no vectors", name);
      failed++;
    end
  endtask

  task automatic check(input string name, input int index, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      op_passed++;
    end else begin
      op_failed++;
      if (op_failed <= 10) begin
        $display("%s: vector %0d operands %h %h gives %h, expected %h", name, index, first[index], second[index], got, want);
      end
    end
  endtask

  task automatic report(input string name);
    $display("%s: %0d passed, %0d failed", name, op_passed, op_failed);
    passed += op_passed;
    failed += op_failed;
    op_passed = 0;
    op_failed = 0;
  endtask

  // pipelined units
  localparam int UNIT_MUL = 0;
  localparam int UNIT_ADD = 1;
  localparam int UNIT_SUB = 2;
  localparam int UNIT_EXP2 = 3;
  localparam int UNIT_LOG2 = 4;
  localparam int UNIT_FX = 5;

  function automatic logic [63:0] observe(input int unit, input int format);
    logic [63:0] result;
    case (unit)
      UNIT_MUL: result = {32'd0, mul_y};
      UNIT_ADD: result = {32'd0, add_y};
      UNIT_SUB: result = {32'd0, add_y};
      UNIT_EXP2: result = {39'd0, exp2_e};
      UNIT_LOG2: result = {32'd0, log2_y};
      default: result = {32'd0, fx_y[format]};
    endcase
    return result;
  endfunction

  // Operands change at the falling edge, and the result of vector t is read
  // at the falling edge latency cycles later.
  task automatic run_pipelined(input string name, input int unit, input int format, input int latency);
    int count;
    int columns;
    columns = unit <= UNIT_SUB ? 3 : 2;
    load(name, columns);
    count = first.size();
    for (int cycle = 0; cycle < count + latency; cycle++) begin
      @(negedge clk);
      if (cycle >= latency) begin
        check(name, cycle - latency, observe(unit, format), third[cycle - latency]);
      end
      if (cycle < count) begin
        operand_a = first[cycle];
        operand_b = second[cycle][31:0];
        if (unit == UNIT_SUB) begin
          operand_b[31] = ~operand_b[31];
        end
      end
    end
    report(name);
  endtask

  // Each start waits for done, and the cycle count must match the unit's
  // constant in fp_pkg. Operands are unknown after the start cycle.
  localparam int UNIT_RECIP = 0;
  localparam int UNIT_RECIP_RADIX2 = 1;
  localparam int UNIT_MUL_SERIAL = 2;

  function automatic logic finished_of(input int unit);
    case (unit)
      UNIT_RECIP: return recip_done;
      UNIT_RECIP_RADIX2: return recip_radix2_done;
      default: return mul_serial_done;
    endcase
  endfunction

  function automatic logic [31:0] result_of(input int unit);
    case (unit)
      UNIT_RECIP: return recip_y;
      UNIT_RECIP_RADIX2: return recip_radix2_y;
      default: return mul_serial_y;
    endcase
  endfunction

  task automatic run_iterative(input string name, input int unit);
    int cycles;
    int expected_cycles;
    string label;
    case (unit)
      UNIT_RECIP: begin
        label = name;
        expected_cycles = fp_pkg::RECIP_CYCLES;
      end
      UNIT_RECIP_RADIX2: begin
        label = {name, " radix-2"};
        expected_cycles = fp_pkg::RECIP_RADIX2_CYCLES;
      end
      default: begin
        label = {name, " serial"};
        expected_cycles = fp_pkg::MUL_SERIAL_CYCLES;
      end
    endcase
    load(name, unit == UNIT_MUL_SERIAL ? 3 : 2);
    for (int index = 0; index < first.size(); index++) begin
      @(negedge clk);
      operand_a = first[index];
      operand_b = second[index][31:0];
      recip_start = unit == UNIT_RECIP;
      recip_radix2_start = unit == UNIT_RECIP_RADIX2;
      mul_serial_start = unit == UNIT_MUL_SERIAL;
      @(negedge clk);
      recip_start = 1'b0;
      recip_radix2_start = 1'b0;
      mul_serial_start = 1'b0;
      operand_a = 64'hx;
      operand_b = 32'hx;
      cycles = 1;
      while (!finished_of(unit) && cycles < 40) begin
        @(negedge clk);
        cycles++;
      end
      check(label, index, {32'd0, result_of(unit)}, third[index]);
      if (cycles != expected_cycles) begin
        $display("%s: vector %0d took %0d cycles", label, index, cycles);
        op_failed++;
      end
    end
    report(label);
  endtask

  // fp_exp2_log2_serial against the exp2 and log2 vectors. An exp2 vector
  // gives E, and the unit returns fx(E, 24), which is exact. A weight takes
  // exactly 19 cycles and a log at most 52.
  localparam int WEIGHT_CYCLES = 19;
  localparam int LOG_CYCLES_MAX = 52;

  function automatic logic [31:0] weight_of(input logic [24:0] e);
    logic [31:0] result;
    result = 32'h0000_0000;
    for (int position = 0; position < 25; position++) begin
      if (e[position]) begin
        result = {1'b0, 8'(103 + position), 23'({e, 23'd0} >> position)};
      end
    end
    return result;
  endfunction

  task automatic run_table(input string name, input logic log);
    int cycles;
    string label;
    logic [31:0] want;
    label = {name, " serial"};
    load(name, 2);
    for (int index = 0; index < first.size(); index++) begin
      @(negedge clk);
      operand_a = first[index];
      table_log = log;
      table_start = 1'b1;
      @(negedge clk);
      table_start = 1'b0;
      table_log = 1'bx;
      operand_a = 64'hx;
      cycles = 1;
      while (!table_done && cycles < 80) begin
        @(negedge clk);
        cycles++;
      end
      want = log ? third[index][31:0] : weight_of(third[index][24:0]);
      check(label, index, {32'd0, table_y}, {32'd0, want});
      if (log ? cycles > LOG_CYCLES_MAX : cycles != WEIGHT_CYCLES) begin
        $display("%s: vector %0d took %0d cycles", label, index, cycles);
        op_failed++;
      end
    end
    report(label);
  endtask

  // package functions
  task automatic run_functions();
    logic [18:0] value;
    load("e4m3.txt", 2);
    for (int index = 0; index < first.size(); index++) begin
      value = 19'(fp_pkg::e4m3_mant(first[index][7:0])) << fp_pkg::e4m3_shift(first[index][7:0]);
      if (first[index][7]) begin
        value = -value;
      end
      check("e4m3.txt", index, {45'd0, value}, third[index]);
    end
    report("e4m3.txt");

    load("read.txt", 2);
    for (int index = 0; index < first.size(); index++) begin
      check("read.txt", index, {32'd0, fp_pkg::fp32_read(first[index][31:0])}, third[index]);
    end
    report("read.txt");

    load("less.txt", 3);
    for (int index = 0; index < first.size(); index++) begin
      check("less.txt", index, {63'd0, fp_pkg::fp32_less(first[index][31:0], second[index][31:0])}, third[index]);
    end
    report("less.txt");
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/fp";
    end
    passed = 0;
    failed = 0;
    op_passed = 0;
    op_failed = 0;
    operand_a = 64'd0;
    operand_b = 32'd0;
    recip_start = 1'b0;
    recip_radix2_start = 1'b0;
    mul_serial_start = 1'b0;
    table_start = 1'b0;
    table_log = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_pipelined("mul.txt", UNIT_MUL, 0, fp_pkg::MUL_LATENCY);
    run_pipelined("add.txt", UNIT_ADD, 0, fp_pkg::ADD_LATENCY);
    run_pipelined("sub.txt", UNIT_SUB, 0, fp_pkg::ADD_LATENCY);
    run_pipelined("exp2.txt", UNIT_EXP2, 0, fp_pkg::EXP2_LATENCY);
    run_pipelined("log2.txt", UNIT_LOG2, 0, fp_pkg::LOG2_LATENCY);
    run_pipelined("fx_47_33.txt", UNIT_FX, 0, fp_pkg::CVT_LATENCY);
    run_pipelined("fx_43_18.txt", UNIT_FX, 1, fp_pkg::CVT_LATENCY);
    run_pipelined("fx_30_24.txt", UNIT_FX, 2, fp_pkg::CVT_LATENCY);
    run_pipelined("fx_26_24.txt", UNIT_FX, 3, fp_pkg::CVT_LATENCY);
    run_pipelined("fx_40_150.txt", UNIT_FX, 4, fp_pkg::CVT_LATENCY);
    run_pipelined("fx_64_m70.txt", UNIT_FX, 5, fp_pkg::CVT_LATENCY);
    run_iterative("recip.txt", UNIT_RECIP);
    run_iterative("recip.txt", UNIT_RECIP_RADIX2);
    run_iterative("mul.txt", UNIT_MUL_SERIAL);
    run_table("exp2.txt", 1'b0);
    run_table("log2.txt", 1'b1);
    run_functions();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
