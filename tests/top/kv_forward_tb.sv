// Directed testbench of kv_forward: latency, credit rate, stall rule, order
`timescale 1ns / 1ps

module kv_forward_tb #(
  parameter int EXPECTED_LATENCY = 5
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic west_valid = 1'b0;
  logic [255:0] west_data = '0;
  logic take_ok;
  logic fwd_valid;
  logic fwd_ready = 1'b1;
  logic [255:0] fwd_data;

  always #0.5 clk = ~clk;

  kv_forward dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .scan_en(1'b0),
    .west_valid(west_valid),
    .west_data(west_data),
    .take_ok(take_ok),
    .fwd_valid(fwd_valid),
    .fwd_ready(fwd_ready),
    .fwd_data(fwd_data)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // west side as kv_input drives it: registered ready, one K/V beat every two cycles
  int cycle = 0;
  bit source_valid = 1'b0;
  bit ready = 1'b0;
  bit take;
  int sequence_number = 0;

  // beats taken and not yet seen on fwd_
  int taken_edge [$];
  logic [255:0] taken_data [$];
  int last_leave_edge = -100;
  int latency_seen [$];
  int takes_in_window = 0;
  int stall_edge = -1000;
  bit stall_pending = 1'b0;
  int stall_episodes = 0;
  int stall_checks = 0;

  function automatic logic [255:0] beat_value(input int number);
    return {8{number[15:0], 16'hC0DE}};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    take = ready & source_valid;

    // order, data and latency at the east pins
    if (fwd_valid && fwd_ready) begin
      if (taken_data.size() == 0) begin
        check(1'b0, "beat on fwd_ without a beat taken");
      end else begin
        check(fwd_data == taken_data[0], "fwd_ data in order");
        latency_seen.push_back(cycle - taken_edge[0]);
        void'(taken_data.pop_front());
        void'(taken_edge.pop_front());
        last_leave_edge = cycle;
      end
    end

    if (fwd_valid && !fwd_ready) begin
      if (!stall_pending) begin
        stall_episodes++;
      end
      stall_edge = cycle;
      stall_pending = 1'b1;
    end

    // After the stall has reached the west, the first beat taken must find
    // every earlier credit home.
    if (take) begin
      if (stall_pending && stall_edge <= cycle - 5) begin
        check(taken_data.size() == 0 && last_leave_edge <= cycle - 5, "no K/V beat before all credits are back");
        stall_pending = 1'b0;
        stall_checks++;
      end
      taken_edge.push_back(cycle);
      taken_data.push_back(beat_value(sequence_number));
      west_data <= beat_value(sequence_number);
      sequence_number++;
      takes_in_window++;
    end
    west_valid <= take;
    ready <= rst_n & take_ok & ~take;
  end

  // stimulus changes at the falling edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    int rate_takes;
    bit all_on_time;

    // reset
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);

    // steady stream, fwd_ready high
    source_valid = 1'b1;
    wait_cycles(100);
    takes_in_window = 0;
    wait_cycles(100);
    rate_takes = takes_in_window;
    check(rate_takes == 40, $sformatf("0.4 beats a cycle (%0d in 100 cycles)", rate_takes));
    all_on_time = 1'b1;
    foreach (latency_seen[index]) begin
      if (latency_seen[index] != EXPECTED_LATENCY) begin
        all_on_time = 1'b0;
      end
    end
    check(all_on_time && latency_seen.size() > 60, "latency 5 with fwd_ready high");

    // single beat into an idle path
    source_valid = 1'b0;
    wait_cycles(30);
    latency_seen.delete();
    source_valid = 1'b1;
    wait_cycles(1);
    source_valid = 1'b0;
    wait_cycles(20);
    check(latency_seen.size() == 1 && latency_seen[0] == EXPECTED_LATENCY, "single beat latency 5");

    // three-cycle stall in a stream
    source_valid = 1'b1;
    wait_cycles(40);
    fwd_ready = 1'b0;
    wait_cycles(3);
    fwd_ready = 1'b1;
    latency_seen.delete();
    wait_cycles(60);
    check(stall_episodes == 1 && stall_checks == 1, "stall rule applied after a three-cycle stall");
    check(latency_seen.size() > 10, "stream resumes after the stall");

    // single-cycle stalls with a beat waiting
    for (int round = 0; round < 5; round++) begin
      wait_cycles(17 + round);
      while (!fwd_valid) begin
        wait_cycles(1);
      end
      fwd_ready = 1'b0;
      wait_cycles(1);
      fwd_ready = 1'b1;
    end
    wait_cycles(40);
    check(stall_episodes == 6 && stall_checks == 6,
          $sformatf("stall rule after every stall (%0d of %0d)", stall_checks, stall_episodes));

    // random traffic on both sides
    for (int step = 0; step < 3000; step++) begin
      source_valid = ($urandom_range(0, 3) != 0);
      fwd_ready = ($urandom_range(0, 9) < 7);
      wait_cycles(1);
    end
    source_valid = 1'b0;
    fwd_ready = 1'b1;
    wait_cycles(40);
    check(taken_data.size() == 0, "every beat taken leaves on fwd_");
    check(sequence_number > 500, $sformatf("random traffic moved %0d beats", sequence_number));

    // latency after the path has emptied
    latency_seen.delete();
    source_valid = 1'b1;
    wait_cycles(1);
    source_valid = 1'b0;
    wait_cycles(20);
    check(latency_seen.size() == 1 && latency_seen[0] == EXPECTED_LATENCY, "latency 5 after random traffic");
    check(stall_checks == stall_episodes && !stall_pending,
          $sformatf("stall rule in random traffic (%0d of %0d)", stall_checks, stall_episodes));

    $display("kv_forward: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
