// Configuration ring and staged set. The ring side shifts the 64-bit ring register on ring_clk, captures the status
// word and, on an accepted load, fills the holding register, sets busy and flips the request toggle. The core sees
// the toggle through a synchronizer, copies the holding register into the staged set in the cycle it sees the
// change and flips the acknowledge toggle, which clears busy on the ring side. Each side ignores the other's toggle
// while it sees the other domain in reset or not yet ready, and every last-seen copy follows its synchronizer.
module config_ring (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,

  input  logic          ring_sin,
  input  logic          ring_shift,
  input  logic          ring_load,
  output logic          ring_sout,

  input  logic          err_header,
  input  logic          err_length,
  input  logic          err_strip,

  output ati_pkg::cfg_t staged_cfg
);

  // the core counts 16 cycles after its reset release before it takes a set
  localparam logic [3:0] READY_LAST = 4'd15;

  // core to ring crossings
  logic       core_ready;
  logic       acknowledge;
  logic       cfg_loaded;
  logic [2:0] sticky;

  logic       ring_core_ready;
  logic       ring_acknowledge;
  logic [3:0] ring_core_status;

  // These synchronizers are reset by the core reset, so the ring sees core_reset at once and the acknowledge copy
  // clears together with its source.
  sync_2ff #(.WIDTH(1)) u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ring_core_ready)
  );

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (ring_acknowledge)
  );

  sync_2ff #(.WIDTH(4)) u_status_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     ({sticky, cfg_loaded}),
    .q     (ring_core_status)
  );

  logic acknowledge_seen;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= ring_acknowledge;
    end
  end

  // ring side
  logic [47:0] ring_low;
  logic [15:0] ring_high;
  logic [47:0] holding;
  logic        request;
  logic        busy;
  logic        overrun;
  logic        load_request;
  logic        accept;
  logic        refuse;
  logic [15:0] status;

  assign load_request = ring_load & !ring_shift;
  assign accept = load_request & !busy & ring_core_ready & ring_rst_n;
  assign refuse = load_request & (busy | !ring_core_ready);

  assign status = {9'b0, ring_core_status[3:1], !ring_core_ready, busy & ring_core_ready, overrun, ring_core_status[0]};

  // Gates of registers with a reset also open during the reset, so that a simulation whose reset has no falling
  // edge still loads the reset values.

  // ring register
  logic ring_low_clk;
  logic ring_high_clk;

  clock_gate u_ring_low_gate (
    .clk     (ring_clk),
    .enable  (ring_shift | !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (ring_low_clk)
  );

  clock_gate u_ring_high_gate (
    .clk     (ring_clk),
    .enable  (ring_shift | (ring_high != status) | !ring_rst_n),
    .scan_en (scan_en),
    .gclk    (ring_high_clk)
  );

  always_ff @(posedge ring_low_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_low <= '0;
    end else begin
      ring_low <= {ring_high[0], ring_low[47:1]};
    end
  end

  always_ff @(posedge ring_high_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_high <= '0;
    end else if (ring_shift) begin
      ring_high <= {ring_sin, ring_high[15:1]};
    end else begin
      ring_high <= status;
    end
  end

  assign ring_sout = ring_low[0];

  // holding register, kept through both resets
  logic holding_clk;

  clock_gate u_holding_gate (
    .clk     (ring_clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= ring_low;
  end

  // handshake and flags
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      busy <= 1'b0;
      overrun <= 1'b0;
    end else begin
      request <= request ^ accept;

      if (!ring_core_ready) begin
        busy <= 1'b0;
      end else if (accept) begin
        busy <= 1'b1;
      end else if (ring_acknowledge != acknowledge_seen) begin
        busy <= 1'b0;
      end

      if (refuse) begin
        overrun <= 1'b1;
      end else if (accept && ring_low[47]) begin
        overrun <= 1'b0;
      end
    end
  end

  // ring to core crossings
  logic ring_up;
  logic core_request;
  logic request_seen;

  // ring_up is low from the ring reset until two clk edges after its release
  sync_2ff #(.WIDTH(1)) u_ring_up_sync (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_up)
  );

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (core_request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= core_request;
    end
  end

  // core side
  logic take;

  assign take = (core_request != request_seen) & core_ready & ring_up;

  // ready count after reset
  logic [3:0] ready_count;
  logic       ready_clk;

  clock_gate u_ready_gate (
    .clk     (clk),
    .enable  (!core_ready | !rst_n),
    .scan_en (scan_en),
    .gclk    (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else begin
      ready_count <= ready_count + 1'b1;
      core_ready <= ready_count == READY_LAST;
    end
  end

  // staged set
  logic staged_clk;

  clock_gate u_staged_gate (
    .clk     (clk),
    .enable  (take | !rst_n),
    .scan_en (scan_en),
    .gclk    (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_cfg <= ati_pkg::CFG_RESET;
    end else begin
      staged_cfg.vel_scale <= holding[15:0];
      staged_cfg.disp_scale <= holding[31:16];
      staged_cfg.cfar_multiple <= holding[43:32];
      staged_cfg.strip_tiles_m1 <= holding[46:44];
    end
  end

  // acknowledge, loaded flag and sticky errors
  logic flags_clk;
  logic clear;

  assign clear = take & holding[47];

  clock_gate u_flags_gate (
    .clk     (clk),
    .enable  (take | err_header | err_length | err_strip | !rst_n),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  // an error in the cycle of a clear is kept
  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_loaded <= 1'b0;
      sticky <= '0;
    end else begin
      acknowledge <= acknowledge ^ take;
      cfg_loaded <= cfg_loaded | take;
      sticky <= (sticky & {3{!clear}}) | {err_strip, err_length, err_header};
    end
  end

endmodule
