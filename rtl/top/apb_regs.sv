// APB registers and their crossings into and out of the core. CTRL.ENABLE is
// synchronised as a level and CLEAR as a toggle. The core keeps
// the segment counters and publishes a snapshot of all status through a
// toggle handshake, capturing a new snapshot as soon as the last one is
// acknowledged. The APB reset clears both ends of the handshake; a core
// reset clears neither, so it never withdraws a request that the APB domain
// may have seen.
module apb_regs (
  // APB domain
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic apb_port_rst_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [7:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,

  // core domain
  input  logic clk,
  input  logic rst_n,
  output logic enable,
  output logic clear,
  input  logic busy,
  input  logic header_error,
  input  logic [31:0] header_errors,
  input  logic [31:0] kv_beats,
  input  logic segment_done
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_SEGMENTS = 8'h0C;
  localparam logic [7:0] ADDR_HEADER_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_INTERVAL = 8'h14;
  localparam logic [7:0] ADDR_KV_BEATS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'hD1A7_0100;

  localparam int SNAPSHOT_BITS = 130;

  // segment counters
  logic [31:0] segments;
  logic [31:0] interval;
  logic [31:0] since_done;
  logic seen_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_done <= 1'b0;
      since_done <= 32'd0;
    end else begin
      if (segment_done) begin
        seen_done <= 1'b1;
        since_done <= 32'd1;
      end else if (since_done != 32'hFFFF_FFFF) begin
        since_done <= since_done + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      segments <= 32'd0;
      interval <= 32'd0;
    end else if (segment_done) begin
      segments <= segments + 32'd1;
      if (seen_done) begin
        interval <= since_done;
      end
    end
  end

  // ENABLE and CLEAR into the core
  logic enable_bit;
  logic clear_toggle;
  logic clear_seen;
  logic clear_last;
  logic apb_running;

  sync_2ff u_enable_sync (
    .clk(clk),
    .d(enable_bit),
    .q(enable)
  );

  sync_2ff u_clear_sync (
    .clk(clk),
    .d(clear_toggle),
    .q(clear_seen)
  );

  sync_2ff u_apb_reset_sync (
    .clk(clk),
    .d(apb_rst_n),
    .q(apb_running)
  );

  // No reset here: the register follows the toggle through a core reset, so
  // a CLEAR written during the reset is dropped instead of replayed.
  always_ff @(posedge clk) begin
    clear_last <= clear_seen;
  end

  // An APB reset returns the toggle to 0. Its own reset reaches the core
  // first and masks the change, so it never reads as a CLEAR.
  assign clear = (clear_seen ^ clear_last) & apb_running;

  // snapshot publication
  logic publish_request;
  logic publish_acknowledge;
  logic acknowledge_seen;
  logic publish_now;
  logic [SNAPSHOT_BITS-1:0] snapshot;

  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .d(publish_acknowledge),
    .q(acknowledge_seen)
  );

  // The core publishes only out of both resets and with no request open.
  assign publish_now = rst_n & apb_running & (publish_request == acknowledge_seen);

  // The request is cleared by the APB reset, as the acknowledge is in the APB
  // domain, and kept through a core reset: an open request stays open until
  // the APB domain has copied the snapshot and acknowledged it.
  always_ff @(posedge clk) begin
    if (!apb_running) begin
      publish_request <= 1'b0;
    end else if (publish_now) begin
      publish_request <= ~publish_request;
    end
  end

  // The snapshot has no reset and loads only with a request toggle, so it
  // holds from each toggle until the APB edge that copies it.
  logic snapshot_clock;

  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(publish_now),
    .test_enable(scan_en),
    .gated_clk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= {busy, header_error, segments, header_errors, interval, kv_beats};
  end

  // crossings into the APB domain
  logic request_seen;
  logic core_running;

  sync_2ff u_request_sync (
    .clk(apb_clk),
    .d(publish_request),
    .q(request_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk(apb_clk),
    .d(rst_n),
    .q(core_running)
  );

  // published copies
  logic core_reset;
  logic busy_copy;
  logic header_error_copy;
  logic [31:0] segments_copy;
  logic [31:0] header_errors_copy;
  logic [31:0] interval_copy;
  logic [31:0] kv_beats_copy;

  logic copy;
  logic copy_clock;

  assign copy = request_seen != publish_acknowledge;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      core_reset <= 1'b1;
      publish_acknowledge <= 1'b0;
    end else begin
      core_reset <= ~core_running;
      publish_acknowledge <= request_seen;
    end
  end

  clock_gate u_copy_gate (
    .clk(apb_clk),
    .enable(copy | ~apb_rst_n),
    .test_enable(scan_en),
    .gated_clk(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!apb_rst_n) begin
      {busy_copy, header_error_copy, segments_copy, header_errors_copy, interval_copy, kv_beats_copy} <= '0;
    end else begin
      {busy_copy, header_error_copy, segments_copy, header_errors_copy, interval_copy, kv_beats_copy} <= snapshot;
    end
  end

  // access decode
  logic access;
  logic complete;
  logic mapped;
  logic ctrl_write;
  logic [31:0] read_value;

  assign access = apb_psel & apb_penable;
  assign complete = access & apb_pready;
  assign ctrl_write = complete & apb_pwrite & (apb_paddr == ADDR_CTRL);

  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    case (apb_paddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, enable_bit};
      ADDR_STATUS: read_value = {29'd0, header_error_copy, busy_copy, core_reset};
      ADDR_SEGMENTS: read_value = segments_copy;
      ADDR_HEADER_ERRORS: read_value = header_errors_copy;
      ADDR_INTERVAL: read_value = interval_copy;
      ADDR_KV_BEATS: read_value = kv_beats_copy;
      default: mapped = 1'b0;
    endcase
  end

  // one wait state
  always_ff @(posedge apb_clk) begin
    if (!apb_port_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= access & ~apb_pready;
      apb_pslverr <= access & ~apb_pready & ~mapped;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (access && !apb_pready) begin
      apb_prdata <= read_value;
    end
  end

  // CTRL
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      enable_bit <= 1'b1;
      clear_toggle <= 1'b0;
    end else if (ctrl_write) begin
      enable_bit <= apb_pwdata[0];
      clear_toggle <= clear_toggle ^ apb_pwdata[1];
    end
  end

endmodule
