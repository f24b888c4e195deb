// ATI velocity engine: reset synchronizers, the processing units and the six SRAM banks
module ati_engine
  import ati_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sin,
  input  logic        ring_shift,
  input  logic        ring_load,
  output logic        ring_sout,

  input  logic        test_mode,
  input  logic        scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // resets, the core one also sampled by the latency checks
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_n)
  );

  // configuration
  cfg_t staged_cfg;
  logic err_header;
  logic err_length;
  logic err_strip;

  config_ring u_config_ring (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .scan_en    (scan_en),
    .ring_sin   (ring_sin),
    .ring_shift (ring_shift),
    .ring_load  (ring_load),
    .ring_sout  (ring_sout),
    .err_header (err_header),
    .err_length (err_length),
    .err_strip  (err_strip),
    .staged_cfg (staged_cfg)
  );

  // loader
  logic [1:0]       fore_write;
  logic [8:0]       fore_write_address;
  logic [31:0]      fore_write_data;
  logic [1:0]       aft_write;
  logic [8:0]       aft_write_address;
  logic [31:0]      aft_write_data;
  logic [1:0]       tile_full;
  logic [1:0]       tile_done;
  logic [1:0][15:0] tile_offset;
  logic [1:0][15:0] tile_drift;
  logic [1:0][2:0]  tile_position;
  logic [1:0]       tile_strip_last;
  logic [1:0]       tile_reference;
  cfg_t [1:0]       tile_cfg;

  stream_in u_stream_in (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .staged_cfg         (staged_cfg),
    .err_header         (err_header),
    .err_length         (err_length),
    .err_strip          (err_strip),
    .fore_write         (fore_write),
    .fore_write_address (fore_write_address),
    .fore_write_data    (fore_write_data),
    .aft_write          (aft_write),
    .aft_write_address  (aft_write_address),
    .aft_write_data     (aft_write_data),
    .tile_full          (tile_full),
    .tile_done          (tile_done),
    .tile_offset        (tile_offset),
    .tile_drift         (tile_drift),
    .tile_position      (tile_position),
    .tile_strip_last    (tile_strip_last),
    .tile_reference     (tile_reference),
    .tile_cfg           (tile_cfg)
  );

  // tile banks
  logic [1:0]  fore_read;
  logic [8:0]  fore_read_address;
  logic [1:0]  aft_read;
  logic [8:0]  aft_read_address;
  logic [31:0] fore0_data;
  logic [31:0] fore1_data;
  logic [31:0] aft0_data;
  logic [31:0] aft1_data;

  tile_bank u_fore0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (fore_write[0]),
    .write_address (fore_write_address),
    .write_data    (fore_write_data),
    .read_enable   (fore_read[0]),
    .read_address  (fore_read_address),
    .read_data     (fore0_data)
  );

  tile_bank u_fore1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (fore_write[1]),
    .write_address (fore_write_address),
    .write_data    (fore_write_data),
    .read_enable   (fore_read[1]),
    .read_address  (fore_read_address),
    .read_data     (fore1_data)
  );

  tile_bank u_aft0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (aft_write[0]),
    .write_address (aft_write_address),
    .write_data    (aft_write_data),
    .read_enable   (aft_read[0]),
    .read_address  (aft_read_address),
    .read_data     (aft0_data)
  );

  tile_bank u_aft1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (aft_write[1]),
    .write_address (aft_write_address),
    .write_data    (aft_write_data),
    .read_enable   (aft_read[1]),
    .read_address  (aft_read_address),
    .read_data     (aft1_data)
  );

  // reader
  logic            out_room;
  logic            pixel_valid;
  logic            pixel_pair;
  logic [3:0]      pixel_line;
  logic [4:0]      pixel_column;
  logic [2:0]      pixel_tile;
  logic            pixel_strip_first;
  logic            pixel_strip_last;
  logic            pixel_reference;
  cfg_t            pixel_cfg;
  logic [4:0]      pixel_phase;
  logic [1:0]      pixel_carry;
  logic [1:0]      pixel_pop;
  logic            prefetch_valid;
  logic            prefetch_pair;
  logic [TAPS-1:0] prefetch_window;
  logic            prefetch_queue;

  tile_reader u_tile_reader (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tile_full         (tile_full),
    .tile_done         (tile_done),
    .tile_offset       (tile_offset),
    .tile_drift        (tile_drift),
    .tile_position     (tile_position),
    .tile_strip_last   (tile_strip_last),
    .tile_reference    (tile_reference),
    .tile_cfg          (tile_cfg),
    .out_room          (out_room),
    .fore_read         (fore_read),
    .fore_read_address (fore_read_address),
    .aft_read          (aft_read),
    .aft_read_address  (aft_read_address),
    .pixel_valid       (pixel_valid),
    .pixel_pair        (pixel_pair),
    .pixel_line        (pixel_line),
    .pixel_column      (pixel_column),
    .pixel_tile        (pixel_tile),
    .pixel_strip_first (pixel_strip_first),
    .pixel_strip_last  (pixel_strip_last),
    .pixel_reference   (pixel_reference),
    .pixel_cfg         (pixel_cfg),
    .pixel_phase       (pixel_phase),
    .pixel_carry       (pixel_carry),
    .pixel_pop         (pixel_pop),
    .prefetch_valid    (prefetch_valid),
    .prefetch_pair     (prefetch_pair),
    .prefetch_window   (prefetch_window),
    .prefetch_queue    (prefetch_queue)
  );

  // resampler
  logic        px_valid;
  logic [31:0] px_fore;
  logic [31:0] px_aft;
  logic [3:0]  px_line;
  logic [4:0]  px_column;
  logic [2:0]  px_tile;
  logic        px_strip_first;
  logic        px_strip_last;
  logic        px_reference;

  // N is used up to the reader only
  /* verilator lint_off UNUSEDSIGNAL */
  cfg_t        px_cfg;
  /* verilator lint_on UNUSEDSIGNAL */

  resampler u_resampler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fore0_data        (fore0_data),
    .fore1_data        (fore1_data),
    .aft0_data         (aft0_data),
    .aft1_data         (aft1_data),
    .pixel_valid       (pixel_valid),
    .pixel_pair        (pixel_pair),
    .pixel_line        (pixel_line),
    .pixel_column      (pixel_column),
    .pixel_tile        (pixel_tile),
    .pixel_strip_first (pixel_strip_first),
    .pixel_strip_last  (pixel_strip_last),
    .pixel_reference   (pixel_reference),
    .pixel_cfg         (pixel_cfg),
    .pixel_phase       (pixel_phase),
    .pixel_carry       (pixel_carry),
    .pixel_pop         (pixel_pop),
    .prefetch_valid    (prefetch_valid),
    .prefetch_pair     (prefetch_pair),
    .prefetch_window   (prefetch_window),
    .prefetch_queue    (prefetch_queue),
    .px_valid          (px_valid),
    .px_fore           (px_fore),
    .px_aft            (px_aft),
    .px_line           (px_line),
    .px_column         (px_column),
    .px_tile           (px_tile),
    .px_strip_first    (px_strip_first),
    .px_strip_last     (px_strip_last),
    .px_reference      (px_reference),
    .px_cfg            (px_cfg)
  );

  // interferogram
  logic        ifg_valid;
  logic [47:0] ifg_z;
  logic [23:0] ifg_intensity;
  logic [3:0]  ifg_line;
  logic [4:0]  ifg_column;
  logic [2:0]  ifg_tile;
  logic        ifg_strip_last;

  interferogram u_interferogram (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .px_valid       (px_valid),
    .px_fore        (px_fore),
    .px_aft         (px_aft),
    .px_line        (px_line),
    .px_column      (px_column),
    .px_tile        (px_tile),
    .px_strip_last  (px_strip_last),
    .ifg_valid      (ifg_valid),
    .ifg_z          (ifg_z),
    .ifg_intensity  (ifg_intensity),
    .ifg_line       (ifg_line),
    .ifg_column     (ifg_column),
    .ifg_tile       (ifg_tile),
    .ifg_strip_last (ifg_strip_last)
  );

  // CFAR mask
  logic        ref_strobe;
  logic [1:0]  ref_group;
  logic        ref_present;
  logic [27:0] ref_sum;
  logic [4:0]  ref_count;
  logic [55:0] ref_clutter;
  logic [35:0] total_sum;
  logic [11:0] total_count;
  logic [55:0] total_clutter;
  logic        mask_valid;
  logic        mask_keep;
  logic [47:0] mask_z;
  logic [23:0] mask_intensity;
  logic [3:0]  mask_line;
  logic [4:0]  mask_column;
  logic [2:0]  mask_tile;
  logic        mask_strip_last;
  logic [55:0] mask_clutter;
  logic        mask_ref_valid;
  logic        mask_fallback;

  cfar_mask u_cfar_mask (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .px_valid         (px_valid),
    .px_strip_first   (px_strip_first),
    .px_cfar_multiple (px_cfg.cfar_multiple),
    .ifg_valid        (ifg_valid),
    .ifg_z            (ifg_z),
    .ifg_intensity    (ifg_intensity),
    .ifg_line         (ifg_line),
    .ifg_column       (ifg_column),
    .ifg_tile         (ifg_tile),
    .ifg_strip_last   (ifg_strip_last),
    .ref_strobe       (ref_strobe),
    .ref_group        (ref_group),
    .ref_present      (ref_present),
    .ref_sum          (ref_sum),
    .ref_count        (ref_count),
    .ref_clutter      (ref_clutter),
    .total_sum        (total_sum),
    .total_count      (total_count),
    .total_clutter    (total_clutter),
    .mask_valid       (mask_valid),
    .mask_keep        (mask_keep),
    .mask_z           (mask_z),
    .mask_intensity   (mask_intensity),
    .mask_line        (mask_line),
    .mask_column      (mask_column),
    .mask_tile        (mask_tile),
    .mask_strip_last  (mask_strip_last),
    .mask_clutter     (mask_clutter),
    .mask_ref_valid   (mask_ref_valid),
    .mask_fallback    (mask_fallback)
  );

  // multilook and look banks
  logic        look0_read;
  logic [7:0]  look0_read_address;
  logic [55:0] look0_read_data;
  logic        look0_write;
  logic [7:0]  look0_write_address;
  logic [55:0] look0_write_data;
  logic        look1_read;
  logic [7:0]  look1_read_address;
  logic [32:0] look1_read_data;
  logic        look1_write;
  logic [7:0]  look1_write_address;
  logic [32:0] look1_write_data;
  logic        lc_valid;
  logic [55:0] lc_sum;
  logic        lc_ref_valid;
  logic        lc_fallback;
  logic [4:0]  lc_drop_count;
  logic [7:0]  lc_index;
  logic        lc_strip_first;
  logic        lc_strip_last;

  multilook u_multilook (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .px_valid            (px_valid),
    .px_line             (px_line),
    .px_column           (px_column),
    .px_tile             (px_tile),
    .px_strip_first      (px_strip_first),
    .px_reference        (px_reference),
    .mask_valid          (mask_valid),
    .mask_keep           (mask_keep),
    .mask_z              (mask_z),
    .mask_intensity      (mask_intensity),
    .mask_line           (mask_line),
    .mask_column         (mask_column),
    .mask_tile           (mask_tile),
    .mask_strip_last     (mask_strip_last),
    .mask_ref_valid      (mask_ref_valid),
    .mask_fallback       (mask_fallback),
    .ref_strobe          (ref_strobe),
    .ref_group           (ref_group),
    .ref_present         (ref_present),
    .ref_sum             (ref_sum),
    .ref_count           (ref_count),
    .ref_clutter         (ref_clutter),
    .total_sum           (total_sum),
    .total_count         (total_count),
    .total_clutter       (total_clutter),
    .look0_read          (look0_read),
    .look0_read_address  (look0_read_address),
    .look0_read_data     (look0_read_data),
    .look0_write         (look0_write),
    .look0_write_address (look0_write_address),
    .look0_write_data    (look0_write_data),
    .look1_read          (look1_read),
    .look1_read_address  (look1_read_address),
    .look1_read_data     (look1_read_data),
    .look1_write         (look1_write),
    .look1_write_address (look1_write_address),
    .look1_write_data    (look1_write_data),
    .lc_valid            (lc_valid),
    .lc_sum              (lc_sum),
    .lc_ref_valid        (lc_ref_valid),
    .lc_fallback         (lc_fallback),
    .lc_drop_count       (lc_drop_count),
    .lc_index            (lc_index),
    .lc_strip_first      (lc_strip_first),
    .lc_strip_last       (lc_strip_last)
  );

  look_bank #(.WIDTH(56)) u_look0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read          (look0_read),
    .read_address  (look0_read_address),
    .read_data     (look0_read_data),
    .write         (look0_write),
    .write_address (look0_write_address),
    .write_data    (look0_write_data)
  );

  look_bank #(.WIDTH(33)) u_look1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read          (look1_read),
    .read_address  (look1_read_address),
    .read_data     (look1_read_data),
    .write         (look1_write),
    .write_address (look1_write_address),
    .write_data    (look1_write_data)
  );

  // tail and output
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;
  logic [2:0]  tail_words;

  tail u_tail (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .px_vel_scale   (px_cfg.vel_scale),
    .px_disp_scale  (px_cfg.disp_scale),
    .mask_valid     (mask_valid),
    .mask_line      (mask_line),
    .mask_column    (mask_column),
    .mask_clutter   (mask_clutter),
    .lc_valid       (lc_valid),
    .lc_sum         (lc_sum),
    .lc_ref_valid   (lc_ref_valid),
    .lc_fallback    (lc_fallback),
    .lc_drop_count  (lc_drop_count),
    .lc_index       (lc_index),
    .lc_strip_first (lc_strip_first),
    .lc_strip_last  (lc_strip_last),
    .word_valid     (word_valid),
    .word           (word),
    .word_last      (word_last),
    .tail_words     (tail_words)
  );

  stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word          (word),
    .word_last     (word_last),
    .tail_words    (tail_words),
    .out_room      (out_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // fixed latency
  logic cell_last_read;

  assign cell_last_read = (|fore_read) && fore_read_address[1:0] == 2'd3 && fore_read_address[5:4] == 2'd3;

  // A word is pushed exactly WORD_DELAY cycles after the fore read request of its look cell's last pixel, so it is
  // valid on m_axis one cycle later. Words keep the order of the reads, so the n-th word since the core reset must
  // come WORD_DELAY cycles after the n-th read. The counts start again at a core reset, which drops every look cell
  // in flight, and the check waits WORD_DELAY + 4 cycles after it.
  localparam int WORD_DELAY = 26;

`ifndef SYNTHESIS
  int unsigned cells_read;
  int unsigned words_pushed;
  int unsigned since_reset;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cells_read <= 0;
      words_pushed <= 0;
      since_reset <= 0;
    end else begin
      cells_read <= cells_read + 32'(cell_last_read);
      words_pushed <= words_pushed + 32'(word_valid);
      if (since_reset < 64) begin
        since_reset <= since_reset + 1;
      end
    end
  end

  /* verilator lint_off TICKCOUNT */
  cell_word_on_time: assert property (@(posedge clk) disable iff (!core_rst_n)
    since_reset > WORD_DELAY + 3 |-> words_pushed >= $past(cells_read, WORD_DELAY))
    else $error("look cell word late or missing");

  word_from_read: assert property (@(posedge clk) disable iff (!core_rst_n)
    since_reset > WORD_DELAY + 3 |-> words_pushed <= $past(cells_read, WORD_DELAY))
    else $error("word earlier than its look cell's read allows");
  /* verilator lint_on TICKCOUNT */
`endif

endmodule
