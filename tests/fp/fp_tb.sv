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
  localparam int UNIT_MUL_SERIAL = 1;

  task automatic run_iterative(input string name, input int unit);
    int cycles;
    int expected_cycles;
    logic finished;
    logic [31:0] result;
    string label;
    label = unit == UNIT_RECIP ? name : {name, " serial"};
    load(name, unit == UNIT_RECIP ? 2 : 3);
    expected_cycles = unit == UNIT_RECIP ? fp_pkg::RECIP_CYCLES : fp_pkg::MUL_SERIAL_CYCLES;
    for (int index = 0; index < first.size(); index++) begin
      @(negedge clk);
      operand_a = first[index];
      operand_b = second[index][31:0];
      recip_start = unit == UNIT_RECIP;
      mul_serial_start = unit == UNIT_MUL_SERIAL;
      @(negedge clk);
      recip_start = 1'b0;
      mul_serial_start = 1'b0;
      operand_a = 64'hx;
      operand_b = 32'hx;
      cycles = 1;
      finished = unit == UNIT_RECIP ? recip_done : mul_serial_done;
      while (!finished && cycles < 40) begin
        @(negedge clk);
        cycles++;
        finished = unit == UNIT_RECIP ? recip_done : mul_serial_done;
      end
      result = unit == UNIT_RECIP ? recip_y : mul_serial_y;
      check(label, index, {32'd0, result}, third[index]);
      if (cycles != expected_cycles) begin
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
    mul_serial_start = 1'b0;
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
    run_iterative("mul.txt", UNIT_MUL_SERIAL);
    run_functions();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
