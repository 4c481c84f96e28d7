// Scan shift through every chain of a stitched gate netlist
module flush_tb;

`ifdef TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 8;
`endif
  localparam int WINDOW = 512;
  localparam int MAX_CYCLES = 32768;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Other inputs are left open, since a shift depends on none of them.
`ifdef TOP
  diamantina_attn dut (
    .clk(clk),
    .apb_clk(apb_clk),
    .rst_n(1'b1),
    .apb_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  attn_partition dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // expected chains: index, clock, length, inversion
  string domain [CHAINS];
  int length [CHAINS];
  int inversion [CHAINS];
  int cycles [CHAINS];
  bit shifted_in [CHAINS][MAX_CYCLES];
  bit shifted_out [CHAINS][MAX_CYCLES];
  int errors = 0;

  task automatic read_chains(input string path);
    int file;
    int index;
    int count;
    string name;
    int flops;
    int inverted;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end
    count = 0;
    while ($fscanf(file, "%d %s %d %d", index, name, flops, inverted) == 4) begin
      if (index >= 0 && index < CHAINS) begin
        domain[index] = name;
        length[index] = flops;
        inversion[index] = inverted;
        count++;
      end
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("ERROR %s lists %0d chains, not %0d", path, count, CHAINS);
      errors++;
    end
  endtask

  // xorshift bits, a separate stream for each chain
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // Only the chains of one clock move. A flop of the other clock on such a chain holds its value and breaks the stream.
  task automatic shift(input string clock_name);
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == clock_name) longest = longest > length[chain] ? longest : length[chain];
    end
    if (longest == 0) return;
    if (longest + WINDOW > MAX_CYCLES) begin
      $display("ERROR a %s chain of %0d flops is longer than the bench holds", clock_name, longest);
      errors++;
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == clock_name) cycles[chain] = longest + WINDOW;
    end

    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock_name) begin
          shifted_in[chain][cycle] = next_bit(chain);
          scan_in[chain] = shifted_in[chain][cycle];
        end
      end
      #5;
      if (clock_name == "clk") clk = 1'b1;
      else apb_clk = 1'b1;
      #5;
      clk = 1'b0;
      apb_clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock_name) shifted_out[chain][cycle] = scan_out[chain];
      end
    end
  endtask

  // After edge n + 1 the output of a chain of L flops shows the bit shifted in at cycle n + 1 - L.
  function automatic bit output_follows(int chain, int delay, int invert);
    for (int cycle = cycles[chain] - WINDOW; cycle < cycles[chain]; cycle++) begin
      if (shifted_out[chain][cycle] != (shifted_in[chain][cycle + 1 - delay] ^ invert[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string polarity(int inverted);
    return inverted != 0 ? "inverting" : "not inverting";
  endfunction

  task automatic judge(int chain);
    int found;
    int found_inversion;
    found = -1;
    found_inversion = 0;
    for (int delay = 1; delay <= cycles[chain] - WINDOW + 1 && found < 0; delay++) begin
      for (int invert = 0; invert < 2 && found < 0; invert++) begin
        if (output_follows(chain, delay, invert)) begin
          found = delay;
          found_inversion = invert;
        end
      end
    end
    if (found == length[chain] && found_inversion == inversion[chain]) begin
      $display("chain %0d (%s): %0d flops, %s, as expected", chain, domain[chain], found, polarity(found_inversion));
    end else if (found < 0) begin
      $display("ERROR chain %0d (%s): the shifted pattern never reaches scan_out[%0d] (expected %0d flops)",
               chain, domain[chain], chain, length[chain]);
      errors++;
    end else begin
      $display("ERROR chain %0d (%s): %0d flops, %s, expected %0d flops, %s", chain, domain[chain],
               found, polarity(found_inversion), length[chain], polarity(inversion[chain]));
      errors++;
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      domain[chain] = "";
      length[chain] = 0;
    end
    read_chains(path);
    if (errors == 0) begin
      shift("clk");
      shift("apb_clk");
      for (int chain = 0; chain < CHAINS; chain++) judge(chain);
    end
    $display("FLUSH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
