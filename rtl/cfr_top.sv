// ----------------------------------------------------------------------------
// cfr_top.sv : Arucast-CFR top level
// ----------------------------------------------------------------------------
module cfr_top (
  // Sample input
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,

  // Sample output
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,

  // Peak count
  output logic [7:0]  peak_count,
  output logic        peak_valid,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Clocks and resets
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // Resets
  logic        rst_west_n;
  logic        rst_east_local_n;
  logic        rst_east_copy_n;
  logic        rst_east_n;
  logic        rst_spine_n [8];

  // Input stage
  logic        in_valid;
  logic [63:0] in_data;

  // Splitter
  logic        split_fwd_valid;
  logic [63:0] split_fwd_data;
  logic [2:0]  split_fwd_block;
  logic [6:0]  split_fwd_word;
  logic        split_fwd_first;
  logic        split_fwd_enable;
  logic [15:0] split_fwd_threshold;
  logic        split_drain_valid;
  logic [2:0]  split_drain_block;
  logic [6:0]  split_drain_word;
  logic        split_drain_first;
  logic        split_idle;

  // Forward chain, by stage
  logic        fwd_valid     [8];
  logic [63:0] fwd_data      [8];
  logic [2:0]  fwd_block     [8];
  logic [6:0]  fwd_word      [8];
  logic        fwd_first     [8];
  logic        fwd_enable    [8];
  logic [15:0] fwd_threshold [8];
  logic        drain_valid   [8];
  logic [2:0]  drain_block   [8];
  logic [6:0]  drain_word    [8];
  logic        drain_first   [8];
  logic        idle          [8];

  // Engine outputs
  logic [63:0] engine_ret_data       [8];
  logic        engine_ret_enable     [8];
  logic [15:0] engine_ret_threshold  [8];
  logic        engine_ret_rec_valid  [8];
  logic [4:0]  engine_ret_rec_offset [8];
  logic [31:0] engine_ret_rec_excess [8];
  logic [7:0]  engine_ret_count      [8];
  logic        engine_ret_late       [8];

  // Return chain, by stage
  logic [63:0] ret_data       [8];
  logic        ret_enable     [8];
  logic [15:0] ret_threshold  [8];
  logic        ret_rec_valid  [8];
  logic [4:0]  ret_rec_offset [8];
  logic [31:0] ret_rec_excess [8];
  logic [7:0]  ret_count      [8];
  logic        ret_late       [8];

  // Configuration chain, by stage
  logic        cfg_valid   [8];
  logic        cfg_pulse   [8];
  logic [5:0]  cfg_address [8];
  logic [27:0] cfg_data    [8];
  logic        pulse_valid [8];

  // East region
  logic        tag_valid;
  logic [2:0]  tag_block;
  logic [6:0]  tag_word;
  logic        tag_first;
  logic        tag_head;
  logic        tag_tail;
  logic        control_cfg_valid;
  logic        control_cfg_pulse;
  logic [5:0]  control_cfg_address;
  logic [27:0] control_cfg_data;
  logic        stitch_pulse_valid;
  logic [5:0]  pulse_read_address;
  logic [27:0] pulse_read_data;
  logic        pulse_read_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_count_valid;
  logic [7:0]  out_count;
  logic        block_late_event;
  logic        edge_late_event;

  // Crossings
  logic        host_write_toggle;
  logic        host_read_toggle;
  logic [9:0]  host_address;
  logic [31:0] host_write_data;
  logic        host_in_reset;
  logic        dsp_write_toggle;
  logic        dsp_read_toggle;
  logic        dsp_error;
  logic [31:0] dsp_read_data;
  logic        dsp_in_reset;

  // --------------------------------------------------------------------------
  // West region
  // --------------------------------------------------------------------------

  cfr_reset_sync #(.ASYNC_ASSERT(1'b0)) u_dsp_reset_sync (
    .clk          (clk_dsp),
    .reset_n      (rst_dsp_n),
    .test_mode    (test_mode),
    .sync_reset_n (rst_west_n)
  );

  cfr_input_stage u_input_stage (
    .clk_dsp       (clk_dsp),
    .rst_sync_n    (rst_west_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .in_data       (in_data),
    .in_valid      (in_valid)
  );

  cfr_splitter u_splitter (
    .clk_dsp       (clk_dsp),
    .rst_sync_n    (rst_west_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .cfg_valid     (cfg_valid[0]),
    .cfg_pulse     (cfg_pulse[0]),
    .cfg_data      (cfg_data[0][16:0]),
    .fwd_valid     (split_fwd_valid),
    .fwd_data      (split_fwd_data),
    .fwd_block     (split_fwd_block),
    .fwd_word      (split_fwd_word),
    .fwd_first     (split_fwd_first),
    .fwd_enable    (split_fwd_enable),
    .fwd_threshold (split_fwd_threshold),
    .drain_valid   (split_drain_valid),
    .drain_block   (split_drain_block),
    .drain_word    (split_drain_word),
    .drain_first   (split_drain_first),
    .idle          (split_idle)
  );

  // --------------------------------------------------------------------------
  // Spine
  // --------------------------------------------------------------------------

  cfr_spine_stage u_spine_0 (
    .clk_dsp               (clk_dsp),
    .rst_in_n              (rst_west_n),
    .rst_out_n             (rst_spine_n[0]),
    .fwd_valid_in          (split_fwd_valid),
    .fwd_data_in           (split_fwd_data),
    .fwd_block_in          (split_fwd_block),
    .fwd_word_in           (split_fwd_word),
    .fwd_first_in          (split_fwd_first),
    .fwd_enable_in         (split_fwd_enable),
    .fwd_threshold_in      (split_fwd_threshold),
    .drain_valid_in        (split_drain_valid),
    .drain_block_in        (split_drain_block),
    .drain_word_in         (split_drain_word),
    .drain_first_in        (split_drain_first),
    .idle_in               (split_idle),
    .fwd_valid_out         (fwd_valid[0]),
    .fwd_data_out          (fwd_data[0]),
    .fwd_block_out         (fwd_block[0]),
    .fwd_word_out          (fwd_word[0]),
    .fwd_first_out         (fwd_first[0]),
    .fwd_enable_out        (fwd_enable[0]),
    .fwd_threshold_out     (fwd_threshold[0]),
    .drain_valid_out       (drain_valid[0]),
    .drain_block_out       (drain_block[0]),
    .drain_word_out        (drain_word[0]),
    .drain_first_out       (drain_first[0]),
    .idle_out              (idle[0]),
    .ret_data_in           ('0),
    .ret_enable_in         ('0),
    .ret_threshold_in      ('0),
    .ret_rec_valid_in      ('0),
    .ret_rec_offset_in     ('0),
    .ret_rec_excess_in     ('0),
    .ret_count_in          ('0),
    .ret_late_in           ('0),
    .engine_ret_data       (engine_ret_data[0]),
    .engine_ret_enable     (engine_ret_enable[0]),
    .engine_ret_threshold  (engine_ret_threshold[0]),
    .engine_ret_rec_valid  (engine_ret_rec_valid[0]),
    .engine_ret_rec_offset (engine_ret_rec_offset[0]),
    .engine_ret_rec_excess (engine_ret_rec_excess[0]),
    .engine_ret_count      (engine_ret_count[0]),
    .engine_ret_late       (engine_ret_late[0]),
    .ret_data_out          (ret_data[0]),
    .ret_enable_out        (ret_enable[0]),
    .ret_threshold_out     (ret_threshold[0]),
    .ret_rec_valid_out     (ret_rec_valid[0]),
    .ret_rec_offset_out    (ret_rec_offset[0]),
    .ret_rec_excess_out    (ret_rec_excess[0]),
    .ret_count_out         (ret_count[0]),
    .ret_late_out          (ret_late[0]),
    .cfg_valid_in          (cfg_valid[1]),
    .cfg_pulse_in          (cfg_pulse[1]),
    .cfg_address_in        (cfg_address[1]),
    .cfg_data_in           (cfg_data[1]),
    .cfg_valid_out         (cfg_valid[0]),
    .cfg_pulse_out         (cfg_pulse[0]),
    .cfg_address_out       (cfg_address[0]),
    .cfg_data_out          (cfg_data[0]),
    .pulse_valid           (pulse_valid[0])
  );

  cfr_spine_stage u_spine_1 (
    .clk_dsp               (clk_dsp),
    .rst_in_n              (rst_spine_n[0]),
    .rst_out_n             (rst_spine_n[1]),
    .fwd_valid_in          (fwd_valid[0]),
    .fwd_data_in           (fwd_data[0]),
    .fwd_block_in          (fwd_block[0]),
    .fwd_word_in           (fwd_word[0]),
    .fwd_first_in          (fwd_first[0]),
    .fwd_enable_in         (fwd_enable[0]),
    .fwd_threshold_in      (fwd_threshold[0]),
    .drain_valid_in        (drain_valid[0]),
    .drain_block_in        (drain_block[0]),
    .drain_word_in         (drain_word[0]),
    .drain_first_in        (drain_first[0]),
    .idle_in               (idle[0]),
    .fwd_valid_out         (fwd_valid[1]),
    .fwd_data_out          (fwd_data[1]),
    .fwd_block_out         (fwd_block[1]),
    .fwd_word_out          (fwd_word[1]),
    .fwd_first_out         (fwd_first[1]),
    .fwd_enable_out        (fwd_enable[1]),
    .fwd_threshold_out     (fwd_threshold[1]),
    .drain_valid_out       (drain_valid[1]),
    .drain_block_out       (drain_block[1]),
    .drain_word_out        (drain_word[1]),
    .drain_first_out       (drain_first[1]),
    .idle_out              (idle[1]),
    .ret_data_in           (ret_data[0]),
    .ret_enable_in         (ret_enable[0]),
    .ret_threshold_in      (ret_threshold[0]),
    .ret_rec_valid_in      (ret_rec_valid[0]),
    .ret_rec_offset_in     (ret_rec_offset[0]),
    .ret_rec_excess_in     (ret_rec_excess[0]),
    .ret_count_in          (ret_count[0]),
    .ret_late_in           (ret_late[0]),
    .engine_ret_data       (engine_ret_data[1]),
    .engine_ret_enable     (engine_ret_enable[1]),
    .engine_ret_threshold  (engine_ret_threshold[1]),
    .engine_ret_rec_valid  (engine_ret_rec_valid[1]),
    .engine_ret_rec_offset (engine_ret_rec_offset[1]),
    .engine_ret_rec_excess (engine_ret_rec_excess[1]),
    .engine_ret_count      (engine_ret_count[1]),
    .engine_ret_late       (engine_ret_late[1]),
    .ret_data_out          (ret_data[1]),
    .ret_enable_out        (ret_enable[1]),
    .ret_threshold_out     (ret_threshold[1]),
    .ret_rec_valid_out     (ret_rec_valid[1]),
    .ret_rec_offset_out    (ret_rec_offset[1]),
    .ret_rec_excess_out    (ret_rec_excess[1]),
    .ret_count_out         (ret_count[1]),
    .ret_late_out          (ret_late[1]),
    .cfg_valid_in          (cfg_valid[2]),
    .cfg_pulse_in          (cfg_pulse[2]),
    .cfg_address_in        (cfg_address[2]),
    .cfg_data_in           (cfg_data[2]),
    .cfg_valid_out         (cfg_valid[1]),
    .cfg_pulse_out         (cfg_pulse[1]),
    .cfg_address_out       (cfg_address[1]),
    .cfg_data_out          (cfg_data[1]),
    .pulse_valid           (pulse_valid[1])
  );

  cfr_spine_stage u_spine_2 (
    .clk_dsp               (clk_dsp),
    .rst_in_n              (rst_spine_n[1]),
    .rst_out_n             (rst_spine_n[2]),
    .fwd_valid_in          (fwd_valid[1]),
    .fwd_data_in           (fwd_data[1]),
    .fwd_block_in          (fwd_block[1]),
    .fwd_word_in           (fwd_word[1]),
    .fwd_first_in          (fwd_first[1]),
    .fwd_enable_in         (fwd_enable[1]),
    .fwd_threshold_in      (fwd_threshold[1]),
    .drain_valid_in        (drain_valid[1]),
    .drain_block_in        (drain_block[1]),
    .drain_word_in         (drain_word[1]),
    .drain_first_in        (drain_first[1]),
    .idle_in               (idle[1]),
    .fwd_valid_out         (fwd_valid[2]),
    .fwd_data_out          (fwd_data[2]),
    .fwd_block_out         (fwd_block[2]),
    .fwd_word_out          (fwd_word[2]),
    .fwd_first_out         (fwd_first[2]),
    .fwd_enable_out        (fwd_enable[2]),
    .fwd_threshold_out     (fwd_threshold[2]),
    .drain_valid_out       (drain_valid[2]),
    .drain_block_out       (drain_block[2]),
    .drain_word_out        (drain_word[2]),
    .drain_first_out       (drain_first[2]),
    .idle_out              (idle[2]),
    .ret_data_in           (ret_data[1]),
    .ret_enable_in         (ret_enable[1]),
    .ret_threshold_in      (ret_threshold[1]),
    .ret_rec_valid_in      (ret_rec_valid[1]),
    .ret_rec_offset_in     (ret_rec_offset[1]),
    .ret_rec_excess_in     (ret_rec_excess[1]),
    .ret_count_in          (ret_count[1]),
    .ret_late_in           (ret_late[1]),
    .engine_ret_data       (engine_ret_data[2]),
    .engine_ret_enable     (engine_ret_enable[2]),
    .engine_ret_threshold  (engine_ret_threshold[2]),
    .engine_ret_rec_valid  (engine_ret_rec_valid[2]),
    .engine_ret_rec_offset (engine_ret_rec_offset[2]),
    .engine_ret_rec_excess (engine_ret_rec_excess[2]),
    .engine_ret_count      (engine_ret_count[2]),
    .engine_ret_late       (engine_ret_late[2]),
    .ret_data_out          (ret_data[2]),
    .ret_enable_out        (ret_enable[2]),
    .ret_threshold_out     (ret_threshold[2]),
    .ret_rec_valid_out     (ret_rec_valid[2]),
    .ret_rec_offset_out    (ret_rec_offset[2]),
    .ret_rec_excess_out    (ret_rec_excess[2]),
    .ret_count_out         (ret_count[2]),
    .ret_late_out          (ret_late[2]),
    .cfg_valid_in          (cfg_valid[3]),
    .cfg_pulse_in          (cfg_pulse[3]),
    .cfg_address_in        (cfg_address[3]),
    .cfg_data_in           (cfg_data[3]),
    .cfg_valid_out         (cfg_valid[2]),
    .cfg_pulse_out         (cfg_pulse[2]),
    .cfg_address_out       (cfg_address[2]),
    .cfg_data_out          (cfg_data[2]),
    .pulse_valid           (pulse_valid[2])
  );

  cfr_spine_stage u_spine_3 (
    .clk_dsp               (clk_dsp),
    .rst_in_n              (rst_spine_n[2]),
    .rst_out_n             (rst_spine_n[3]),
    .fwd_valid_in          (fwd_valid[2]),
    .fwd_data_in           (fwd_data[2]),
    .fwd_block_in          (fwd_block[2]),
    .fwd_word_in           (fwd_word[2]),
    .fwd_first_in          (fwd_first[2]),
    .fwd_enable_in         (fwd_enable[2]),
    .fwd_threshold_in      (fwd_threshold[2]),
    .drain_valid_in        (drain_valid[2]),
    .drain_block_in        (drain_block[2]),
    .drain_word_in         (drain_word[2]),
    .drain_first_in        (drain_first[2]),
    .idle_in               (idle[2]),
    .fwd_valid_out         (fwd_valid[3]),
    .fwd_data_out          (fwd_data[3]),
    .fwd_block_out         (fwd_block[3]),
    .fwd_word_out          (fwd_word[3]),
    .fwd_first_out         (fwd_first[3]),
    .fwd_enable_out        (fwd_enable[3]),
    .fwd_threshold_out     (fwd_threshold[3]),
    .drain_valid_out       (drain_valid[3]),
    .drain_block_out       (drain_block[3]),
    .drain_word_out        (drain_word[3]),
    .drain_first_out       (drain_first[3]),
    .idle_out              (idle[3]),
    .ret_data_in           (ret_data[2]),
    .ret_enable_in         (ret_enable[2]),
    .ret_threshold_in      (ret_threshold[2]),
    .ret_rec_valid_in      (ret_rec_valid[2]),
    .ret_rec_offset_in     (ret_rec_offset[2]),
    .ret_rec_excess_in     (ret_rec_excess[2]),
    .ret_count_in          (ret_count[2]),
    .ret_late_in           (ret_late[2]),
    .engine_ret_data       (engine_ret_data[3]),
    .engine_ret_enable     (engine_ret_enable[3]),
    .engine_ret_threshold  (engine_ret_threshold[3]),
    .engine_ret_rec_valid  (engine_ret_rec_valid[3]),
    .engine_ret_rec_offset (engine_ret_rec_offset[3]),
    .engine_ret_rec_excess (engine_ret_rec_excess[3]),
    .engine_ret_count      (engine_ret_count[3]),
    .engine_ret_late       (engine_ret_late[3]),
    .ret_data_out          (ret_data[3]),
    .ret_enable_out        (ret_enable[3]),
    .ret_threshold_out     (ret_threshold[3]),
    .ret_rec_valid_out     (ret_rec_valid[3]),
    .ret_rec_offset_out    (ret_rec_offset[3]),
    .ret_rec_excess_out    (ret_rec_excess[3]),
    .ret_count_out         (ret_count[3]),
    .ret_late_out          (ret_late[3]),
    .cfg_valid_in          (cfg_valid[4]),
    .cfg_pulse_in          (cfg_pulse[4]),
    .cfg_address_in        (cfg_address[4]),
    .cfg_data_in           (cfg_data[4]),
    .cfg_valid_out         (cfg_valid[3]),
    .cfg_pulse_out         (cfg_pulse[3]),
    .cfg_address_out       (cfg_address[3]),
    .cfg_data_out          (cfg_data[3]),
    .pulse_valid           (pulse_valid[3])
  );

  cfr_spine_stage u_spine_4 (
    .clk_dsp               (clk_dsp),
    .rst_in_n              (rst_spine_n[3]),
    .rst_out_n             (rst_spine_n[4]),
    .fwd_valid_in          (fwd_valid[3]),
    .fwd_data_in           (fwd_data[3]),
    .fwd_block_in          (fwd_block[3]),
    .fwd_word_in           (fwd_word[3]),
    .fwd_first_in          (fwd_first[3]),
    .fwd_enable_in         (fwd_enable[3]),
    .fwd_threshold_in      (fwd_threshold[3]),
    .drain_valid_in        (drain_valid[3]),
    .drain_block_in        (drain_block[3]),
    .drain_word_in         (drain_word[3]),
    .drain_first_in        (drain_first[3]),
    .idle_in               (idle[3]),
    .fwd_valid_out         (fwd_valid[4]),
    .fwd_data_out          (fwd_data[4]),
    .fwd_block_out         (fwd_block[4]),
    .fwd_word_out          (fwd_word[4]),
    .fwd_first_out         (fwd_first[4]),
    .fwd_enable_out        (fwd_enable[4]),
    .fwd_threshold_out     (fwd_threshold[4]),
    .drain_valid_out       (drain_valid[4]),
    .drain_block_out       (drain_block[4]),
    .drain_word_out        (drain_word[4]),
    .drain_first_out       (drain_first[4]),
    .idle_out              (idle[4]),
    .ret_data_in           (ret_data[3]),
    .ret_enable_in         (ret_enable[3]),
    .ret_threshold_in      (ret_threshold[3]),
    .ret_rec_valid_in      (ret_rec_valid[3]),
    .ret_rec_offset_in     (ret_rec_offset[3]),
    .ret_rec_excess_in     (ret_rec_excess[3]),
    .ret_count_in          (ret_count[3]),
    .ret_late_in           (ret_late[3]),
    .engine_ret_data       (engine_ret_data[4]),
    .engine_ret_enable     (engine_ret_enable[4]),
    .engine_ret_threshold  (engine_ret_threshold[4]),
    .engine_ret_rec_valid  (engine_ret_rec_valid[4]),
    .engine_ret_rec_offset (engine_ret_rec_offset[4]),
    .engine_ret_rec_excess (engine_ret_rec_excess[4]),
    .engine_ret_count      (engine_ret_count[4]),
    .engine_ret_late       (engine_ret_late[4]),
    .ret_data_out          (ret_data[4]),
    .ret_enable_out        (ret_enable[4]),
    .ret_threshold_out     (ret_threshold[4]),
    .ret_rec_valid_out     (ret_rec_valid[4]),
    .ret_rec_offset_out    (ret_rec_offset[4]),
    .ret_rec_excess_out    (ret_rec_excess[4]),
    .ret_count_out         (ret_count[4]),
    .ret_late_out          (ret_late[4]),
    .cfg_valid_in          (cfg_valid[5]),
    .cfg_pulse_in          (cfg_pulse[5]),
    .cfg_address_in        (cfg_address[5]),
    .cfg_data_in           (cfg_data[5]),
    .cfg_valid_out         (cfg_valid[4]),
    .cfg_pulse_out         (cfg_pulse[4]),
    .cfg_address_out       (cfg_address[4]),
    .cfg_data_out          (cfg_data[4]),
    .pulse_valid           (pulse_valid[4])
  );

  cfr_spine_stage u_spine_5 (
    .clk_dsp               (clk_dsp),
    .rst_in_n              (rst_spine_n[4]),
    .rst_out_n             (rst_spine_n[5]),
    .fwd_valid_in          (fwd_valid[4]),
    .fwd_data_in           (fwd_data[4]),
    .fwd_block_in          (fwd_block[4]),
    .fwd_word_in           (fwd_word[4]),
    .fwd_first_in          (fwd_first[4]),
    .fwd_enable_in         (fwd_enable[4]),
    .fwd_threshold_in      (fwd_threshold[4]),
    .drain_valid_in        (drain_valid[4]),
    .drain_block_in        (drain_block[4]),
    .drain_word_in         (drain_word[4]),
    .drain_first_in        (drain_first[4]),
    .idle_in               (idle[4]),
    .fwd_valid_out         (fwd_valid[5]),
    .fwd_data_out          (fwd_data[5]),
    .fwd_block_out         (fwd_block[5]),
    .fwd_word_out          (fwd_word[5]),
    .fwd_first_out         (fwd_first[5]),
    .fwd_enable_out        (fwd_enable[5]),
    .fwd_threshold_out     (fwd_threshold[5]),
    .drain_valid_out       (drain_valid[5]),
    .drain_block_out       (drain_block[5]),
    .drain_word_out        (drain_word[5]),
    .drain_first_out       (drain_first[5]),
    .idle_out              (idle[5]),
    .ret_data_in           (ret_data[4]),
    .ret_enable_in         (ret_enable[4]),
    .ret_threshold_in      (ret_threshold[4]),
    .ret_rec_valid_in      (ret_rec_valid[4]),
    .ret_rec_offset_in     (ret_rec_offset[4]),
    .ret_rec_excess_in     (ret_rec_excess[4]),
    .ret_count_in          (ret_count[4]),
    .ret_late_in           (ret_late[4]),
    .engine_ret_data       (engine_ret_data[5]),
    .engine_ret_enable     (engine_ret_enable[5]),
    .engine_ret_threshold  (engine_ret_threshold[5]),
    .engine_ret_rec_valid  (engine_ret_rec_valid[5]),
    .engine_ret_rec_offset (engine_ret_rec_offset[5]),
    .engine_ret_rec_excess (engine_ret_rec_excess[5]),
    .engine_ret_count      (engine_ret_count[5]),
    .engine_ret_late       (engine_ret_late[5]),
    .ret_data_out          (ret_data[5]),
    .ret_enable_out        (ret_enable[5]),
    .ret_threshold_out     (ret_threshold[5]),
    .ret_rec_valid_out     (ret_rec_valid[5]),
    .ret_rec_offset_out    (ret_rec_offset[5]),
    .ret_rec_excess_out    (ret_rec_excess[5]),
    .ret_count_out         (ret_count[5]),
    .ret_late_out          (ret_late[5]),
    .cfg_valid_in          (cfg_valid[6]),
    .cfg_pulse_in          (cfg_pulse[6]),
    .cfg_address_in        (cfg_address[6]),
    .cfg_data_in           (cfg_data[6]),
    .cfg_valid_out         (cfg_valid[5]),
    .cfg_pulse_out         (cfg_pulse[5]),
    .cfg_address_out       (cfg_address[5]),
    .cfg_data_out          (cfg_data[5]),
    .pulse_valid           (pulse_valid[5])
  );

  cfr_spine_stage u_spine_6 (
    .clk_dsp               (clk_dsp),
    .rst_in_n              (rst_spine_n[5]),
    .rst_out_n             (rst_spine_n[6]),
    .fwd_valid_in          (fwd_valid[5]),
    .fwd_data_in           (fwd_data[5]),
    .fwd_block_in          (fwd_block[5]),
    .fwd_word_in           (fwd_word[5]),
    .fwd_first_in          (fwd_first[5]),
    .fwd_enable_in         (fwd_enable[5]),
    .fwd_threshold_in      (fwd_threshold[5]),
    .drain_valid_in        (drain_valid[5]),
    .drain_block_in        (drain_block[5]),
    .drain_word_in         (drain_word[5]),
    .drain_first_in        (drain_first[5]),
    .idle_in               (idle[5]),
    .fwd_valid_out         (fwd_valid[6]),
    .fwd_data_out          (fwd_data[6]),
    .fwd_block_out         (fwd_block[6]),
    .fwd_word_out          (fwd_word[6]),
    .fwd_first_out         (fwd_first[6]),
    .fwd_enable_out        (fwd_enable[6]),
    .fwd_threshold_out     (fwd_threshold[6]),
    .drain_valid_out       (drain_valid[6]),
    .drain_block_out       (drain_block[6]),
    .drain_word_out        (drain_word[6]),
    .drain_first_out       (drain_first[6]),
    .idle_out              (idle[6]),
    .ret_data_in           (ret_data[5]),
    .ret_enable_in         (ret_enable[5]),
    .ret_threshold_in      (ret_threshold[5]),
    .ret_rec_valid_in      (ret_rec_valid[5]),
    .ret_rec_offset_in     (ret_rec_offset[5]),
    .ret_rec_excess_in     (ret_rec_excess[5]),
    .ret_count_in          (ret_count[5]),
    .ret_late_in           (ret_late[5]),
    .engine_ret_data       (engine_ret_data[6]),
    .engine_ret_enable     (engine_ret_enable[6]),
    .engine_ret_threshold  (engine_ret_threshold[6]),
    .engine_ret_rec_valid  (engine_ret_rec_valid[6]),
    .engine_ret_rec_offset (engine_ret_rec_offset[6]),
    .engine_ret_rec_excess (engine_ret_rec_excess[6]),
    .engine_ret_count      (engine_ret_count[6]),
    .engine_ret_late       (engine_ret_late[6]),
    .ret_data_out          (ret_data[6]),
    .ret_enable_out        (ret_enable[6]),
    .ret_threshold_out     (ret_threshold[6]),
    .ret_rec_valid_out     (ret_rec_valid[6]),
    .ret_rec_offset_out    (ret_rec_offset[6]),
    .ret_rec_excess_out    (ret_rec_excess[6]),
    .ret_count_out         (ret_count[6]),
    .ret_late_out          (ret_late[6]),
    .cfg_valid_in          (cfg_valid[7]),
    .cfg_pulse_in          (cfg_pulse[7]),
    .cfg_address_in        (cfg_address[7]),
    .cfg_data_in           (cfg_data[7]),
    .cfg_valid_out         (cfg_valid[6]),
    .cfg_pulse_out         (cfg_pulse[6]),
    .cfg_address_out       (cfg_address[6]),
    .cfg_data_out          (cfg_data[6]),
    .pulse_valid           (pulse_valid[6])
  );

  cfr_spine_stage u_spine_7 (
    .clk_dsp               (clk_dsp),
    .rst_in_n              (rst_spine_n[6]),
    .rst_out_n             (rst_spine_n[7]),
    .fwd_valid_in          (fwd_valid[6]),
    .fwd_data_in           (fwd_data[6]),
    .fwd_block_in          (fwd_block[6]),
    .fwd_word_in           (fwd_word[6]),
    .fwd_first_in          (fwd_first[6]),
    .fwd_enable_in         (fwd_enable[6]),
    .fwd_threshold_in      (fwd_threshold[6]),
    .drain_valid_in        (drain_valid[6]),
    .drain_block_in        (drain_block[6]),
    .drain_word_in         (drain_word[6]),
    .drain_first_in        (drain_first[6]),
    .idle_in               (idle[6]),
    .fwd_valid_out         (fwd_valid[7]),
    .fwd_data_out          (fwd_data[7]),
    .fwd_block_out         (fwd_block[7]),
    .fwd_word_out          (fwd_word[7]),
    .fwd_first_out         (fwd_first[7]),
    .fwd_enable_out        (fwd_enable[7]),
    .fwd_threshold_out     (fwd_threshold[7]),
    .drain_valid_out       (drain_valid[7]),
    .drain_block_out       (drain_block[7]),
    .drain_word_out        (drain_word[7]),
    .drain_first_out       (drain_first[7]),
    .idle_out              (idle[7]),
    .ret_data_in           (ret_data[6]),
    .ret_enable_in         (ret_enable[6]),
    .ret_threshold_in      (ret_threshold[6]),
    .ret_rec_valid_in      (ret_rec_valid[6]),
    .ret_rec_offset_in     (ret_rec_offset[6]),
    .ret_rec_excess_in     (ret_rec_excess[6]),
    .ret_count_in          (ret_count[6]),
    .ret_late_in           (ret_late[6]),
    .engine_ret_data       (engine_ret_data[7]),
    .engine_ret_enable     (engine_ret_enable[7]),
    .engine_ret_threshold  (engine_ret_threshold[7]),
    .engine_ret_rec_valid  (engine_ret_rec_valid[7]),
    .engine_ret_rec_offset (engine_ret_rec_offset[7]),
    .engine_ret_rec_excess (engine_ret_rec_excess[7]),
    .engine_ret_count      (engine_ret_count[7]),
    .engine_ret_late       (engine_ret_late[7]),
    .ret_data_out          (ret_data[7]),
    .ret_enable_out        (ret_enable[7]),
    .ret_threshold_out     (ret_threshold[7]),
    .ret_rec_valid_out     (ret_rec_valid[7]),
    .ret_rec_offset_out    (ret_rec_offset[7]),
    .ret_rec_excess_out    (ret_rec_excess[7]),
    .ret_count_out         (ret_count[7]),
    .ret_late_out          (ret_late[7]),
    .cfg_valid_in          (control_cfg_valid),
    .cfg_pulse_in          (control_cfg_pulse),
    .cfg_address_in        (control_cfg_address),
    .cfg_data_in           (control_cfg_data),
    .cfg_valid_out         (cfg_valid[7]),
    .cfg_pulse_out         (cfg_pulse[7]),
    .cfg_address_out       (cfg_address[7]),
    .cfg_data_out          (cfg_data[7]),
    .pulse_valid           (pulse_valid[7])
  );

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  cfr_engine u_engine_0 (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_spine_n[0]),
    .engine_id      (3'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .fwd_valid      (fwd_valid[0]),
    .fwd_data       (fwd_data[0]),
    .fwd_block      (fwd_block[0]),
    .fwd_word       (fwd_word[0]),
    .fwd_first      (fwd_first[0]),
    .fwd_enable     (fwd_enable[0]),
    .fwd_threshold  (fwd_threshold[0]),
    .drain_valid    (drain_valid[0]),
    .drain_block    (drain_block[0]),
    .drain_word     (drain_word[0]),
    .pulse_valid    (pulse_valid[0]),
    .pulse_address  (cfg_address[0]),
    .pulse_data     (cfg_data[0]),
    .ret_data       (engine_ret_data[0]),
    .ret_enable     (engine_ret_enable[0]),
    .ret_threshold  (engine_ret_threshold[0]),
    .ret_rec_valid  (engine_ret_rec_valid[0]),
    .ret_rec_offset (engine_ret_rec_offset[0]),
    .ret_rec_excess (engine_ret_rec_excess[0]),
    .ret_count      (engine_ret_count[0]),
    .ret_late       (engine_ret_late[0])
  );

  cfr_engine u_engine_1 (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_spine_n[1]),
    .engine_id      (3'd1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .fwd_valid      (fwd_valid[1]),
    .fwd_data       (fwd_data[1]),
    .fwd_block      (fwd_block[1]),
    .fwd_word       (fwd_word[1]),
    .fwd_first      (fwd_first[1]),
    .fwd_enable     (fwd_enable[1]),
    .fwd_threshold  (fwd_threshold[1]),
    .drain_valid    (drain_valid[1]),
    .drain_block    (drain_block[1]),
    .drain_word     (drain_word[1]),
    .pulse_valid    (pulse_valid[1]),
    .pulse_address  (cfg_address[1]),
    .pulse_data     (cfg_data[1]),
    .ret_data       (engine_ret_data[1]),
    .ret_enable     (engine_ret_enable[1]),
    .ret_threshold  (engine_ret_threshold[1]),
    .ret_rec_valid  (engine_ret_rec_valid[1]),
    .ret_rec_offset (engine_ret_rec_offset[1]),
    .ret_rec_excess (engine_ret_rec_excess[1]),
    .ret_count      (engine_ret_count[1]),
    .ret_late       (engine_ret_late[1])
  );

  cfr_engine u_engine_2 (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_spine_n[2]),
    .engine_id      (3'd2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .fwd_valid      (fwd_valid[2]),
    .fwd_data       (fwd_data[2]),
    .fwd_block      (fwd_block[2]),
    .fwd_word       (fwd_word[2]),
    .fwd_first      (fwd_first[2]),
    .fwd_enable     (fwd_enable[2]),
    .fwd_threshold  (fwd_threshold[2]),
    .drain_valid    (drain_valid[2]),
    .drain_block    (drain_block[2]),
    .drain_word     (drain_word[2]),
    .pulse_valid    (pulse_valid[2]),
    .pulse_address  (cfg_address[2]),
    .pulse_data     (cfg_data[2]),
    .ret_data       (engine_ret_data[2]),
    .ret_enable     (engine_ret_enable[2]),
    .ret_threshold  (engine_ret_threshold[2]),
    .ret_rec_valid  (engine_ret_rec_valid[2]),
    .ret_rec_offset (engine_ret_rec_offset[2]),
    .ret_rec_excess (engine_ret_rec_excess[2]),
    .ret_count      (engine_ret_count[2]),
    .ret_late       (engine_ret_late[2])
  );

  cfr_engine u_engine_3 (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_spine_n[3]),
    .engine_id      (3'd3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .fwd_valid      (fwd_valid[3]),
    .fwd_data       (fwd_data[3]),
    .fwd_block      (fwd_block[3]),
    .fwd_word       (fwd_word[3]),
    .fwd_first      (fwd_first[3]),
    .fwd_enable     (fwd_enable[3]),
    .fwd_threshold  (fwd_threshold[3]),
    .drain_valid    (drain_valid[3]),
    .drain_block    (drain_block[3]),
    .drain_word     (drain_word[3]),
    .pulse_valid    (pulse_valid[3]),
    .pulse_address  (cfg_address[3]),
    .pulse_data     (cfg_data[3]),
    .ret_data       (engine_ret_data[3]),
    .ret_enable     (engine_ret_enable[3]),
    .ret_threshold  (engine_ret_threshold[3]),
    .ret_rec_valid  (engine_ret_rec_valid[3]),
    .ret_rec_offset (engine_ret_rec_offset[3]),
    .ret_rec_excess (engine_ret_rec_excess[3]),
    .ret_count      (engine_ret_count[3]),
    .ret_late       (engine_ret_late[3])
  );

  cfr_engine u_engine_4 (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_spine_n[4]),
    .engine_id      (3'd4),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .fwd_valid      (fwd_valid[4]),
    .fwd_data       (fwd_data[4]),
    .fwd_block      (fwd_block[4]),
    .fwd_word       (fwd_word[4]),
    .fwd_first      (fwd_first[4]),
    .fwd_enable     (fwd_enable[4]),
    .fwd_threshold  (fwd_threshold[4]),
    .drain_valid    (drain_valid[4]),
    .drain_block    (drain_block[4]),
    .drain_word     (drain_word[4]),
    .pulse_valid    (pulse_valid[4]),
    .pulse_address  (cfg_address[4]),
    .pulse_data     (cfg_data[4]),
    .ret_data       (engine_ret_data[4]),
    .ret_enable     (engine_ret_enable[4]),
    .ret_threshold  (engine_ret_threshold[4]),
    .ret_rec_valid  (engine_ret_rec_valid[4]),
    .ret_rec_offset (engine_ret_rec_offset[4]),
    .ret_rec_excess (engine_ret_rec_excess[4]),
    .ret_count      (engine_ret_count[4]),
    .ret_late       (engine_ret_late[4])
  );

  cfr_engine u_engine_5 (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_spine_n[5]),
    .engine_id      (3'd5),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .fwd_valid      (fwd_valid[5]),
    .fwd_data       (fwd_data[5]),
    .fwd_block      (fwd_block[5]),
    .fwd_word       (fwd_word[5]),
    .fwd_first      (fwd_first[5]),
    .fwd_enable     (fwd_enable[5]),
    .fwd_threshold  (fwd_threshold[5]),
    .drain_valid    (drain_valid[5]),
    .drain_block    (drain_block[5]),
    .drain_word     (drain_word[5]),
    .pulse_valid    (pulse_valid[5]),
    .pulse_address  (cfg_address[5]),
    .pulse_data     (cfg_data[5]),
    .ret_data       (engine_ret_data[5]),
    .ret_enable     (engine_ret_enable[5]),
    .ret_threshold  (engine_ret_threshold[5]),
    .ret_rec_valid  (engine_ret_rec_valid[5]),
    .ret_rec_offset (engine_ret_rec_offset[5]),
    .ret_rec_excess (engine_ret_rec_excess[5]),
    .ret_count      (engine_ret_count[5]),
    .ret_late       (engine_ret_late[5])
  );

  cfr_engine u_engine_6 (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_spine_n[6]),
    .engine_id      (3'd6),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .fwd_valid      (fwd_valid[6]),
    .fwd_data       (fwd_data[6]),
    .fwd_block      (fwd_block[6]),
    .fwd_word       (fwd_word[6]),
    .fwd_first      (fwd_first[6]),
    .fwd_enable     (fwd_enable[6]),
    .fwd_threshold  (fwd_threshold[6]),
    .drain_valid    (drain_valid[6]),
    .drain_block    (drain_block[6]),
    .drain_word     (drain_word[6]),
    .pulse_valid    (pulse_valid[6]),
    .pulse_address  (cfg_address[6]),
    .pulse_data     (cfg_data[6]),
    .ret_data       (engine_ret_data[6]),
    .ret_enable     (engine_ret_enable[6]),
    .ret_threshold  (engine_ret_threshold[6]),
    .ret_rec_valid  (engine_ret_rec_valid[6]),
    .ret_rec_offset (engine_ret_rec_offset[6]),
    .ret_rec_excess (engine_ret_rec_excess[6]),
    .ret_count      (engine_ret_count[6]),
    .ret_late       (engine_ret_late[6])
  );

  cfr_engine u_engine_7 (
    .clk_dsp        (clk_dsp),
    .rst_sync_n     (rst_spine_n[7]),
    .engine_id      (3'd7),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .fwd_valid      (fwd_valid[7]),
    .fwd_data       (fwd_data[7]),
    .fwd_block      (fwd_block[7]),
    .fwd_word       (fwd_word[7]),
    .fwd_first      (fwd_first[7]),
    .fwd_enable     (fwd_enable[7]),
    .fwd_threshold  (fwd_threshold[7]),
    .drain_valid    (drain_valid[7]),
    .drain_block    (drain_block[7]),
    .drain_word     (drain_word[7]),
    .pulse_valid    (pulse_valid[7]),
    .pulse_address  (cfg_address[7]),
    .pulse_data     (cfg_data[7]),
    .ret_data       (engine_ret_data[7]),
    .ret_enable     (engine_ret_enable[7]),
    .ret_threshold  (engine_ret_threshold[7]),
    .ret_rec_valid  (engine_ret_rec_valid[7]),
    .ret_rec_offset (engine_ret_rec_offset[7]),
    .ret_rec_excess (engine_ret_rec_excess[7]),
    .ret_count      (engine_ret_count[7]),
    .ret_late       (engine_ret_late[7])
  );

  // --------------------------------------------------------------------------
  // East region
  // --------------------------------------------------------------------------

  // The east region leaves reset with the spine's copy, in step with the
  // data, but enters it with a local synchronizer. Without it the output
  // ports would go on for eleven cycles after rst_dsp_n is asserted.
  cfr_reset_sync #(.ASYNC_ASSERT(1'b0)) u_east_reset_sync (
    .clk          (clk_dsp),
    .reset_n      (rst_dsp_n),
    .test_mode    (test_mode),
    .sync_reset_n (rst_east_local_n)
  );

  always_ff @(posedge clk_dsp) begin
    rst_east_copy_n <= rst_spine_n[7];
  end

  assign rst_east_n = rst_east_copy_n & rst_east_local_n;

  // Drain tags
  cfr_top_tag_pipe u_tag_pipe (
    .clk_dsp     (clk_dsp),
    .rst_sync_n  (rst_east_n),
    .drain_valid (drain_valid[7]),
    .drain_block (drain_block[7]),
    .drain_word  (drain_word[7]),
    .drain_first (drain_first[7]),
    .tag_valid   (tag_valid),
    .tag_block   (tag_block),
    .tag_word    (tag_word),
    .tag_first   (tag_first),
    .tag_head    (tag_head),
    .tag_tail    (tag_tail)
  );

  // Stitcher
  assign stitch_pulse_valid = control_cfg_valid & control_cfg_pulse;

  cfr_stitcher u_stitcher (
    .clk_dsp            (clk_dsp),
    .rst_sync_n         (rst_east_n),
    .test_mode          (test_mode),
    .ret_data           (ret_data[7]),
    .ret_enable         (ret_enable[7]),
    .ret_threshold      (ret_threshold[7]),
    .ret_rec_valid      (ret_rec_valid[7]),
    .ret_rec_offset     (ret_rec_offset[7]),
    .ret_rec_excess     (ret_rec_excess[7]),
    .ret_count          (ret_count[7]),
    .ret_late           (ret_late[7]),
    .tag_valid          (tag_valid),
    .tag_block          (tag_block),
    .tag_word           (tag_word),
    .tag_first          (tag_first),
    .tag_head           (tag_head),
    .tag_tail           (tag_tail),
    .pulse_valid        (stitch_pulse_valid),
    .pulse_address      (control_cfg_address),
    .pulse_data         (control_cfg_data),
    .pulse_read_address (pulse_read_address),
    .pulse_read_data    (pulse_read_data),
    .pulse_read_ready   (pulse_read_ready),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_last           (out_last),
    .out_count_valid    (out_count_valid),
    .out_count          (out_count),
    .block_late_event   (block_late_event),
    .edge_late_event    (edge_late_event)
  );

  // Output stage
  cfr_output_stage u_output_stage (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (rst_east_n),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_last        (out_last),
    .out_count_valid (out_count_valid),
    .out_count       (out_count),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .peak_count      (peak_count),
    .peak_valid      (peak_valid)
  );

  // DSP control
  // The DSP control takes the spine's copy alone.
  cfr_dsp_control u_dsp_control (
    .clk_dsp            (clk_dsp),
    .rst_sync_n         (rst_east_copy_n),
    .test_mode          (test_mode),
    .host_write_toggle  (host_write_toggle),
    .host_read_toggle   (host_read_toggle),
    .host_address       (host_address),
    .host_write_data    (host_write_data),
    .host_in_reset      (host_in_reset),
    .dsp_write_toggle   (dsp_write_toggle),
    .dsp_read_toggle    (dsp_read_toggle),
    .dsp_error          (dsp_error),
    .dsp_read_data      (dsp_read_data),
    .dsp_in_reset       (dsp_in_reset),
    .cfg_valid          (control_cfg_valid),
    .cfg_pulse          (control_cfg_pulse),
    .cfg_address        (control_cfg_address),
    .cfg_data           (control_cfg_data),
    .idle               (idle[7]),
    .block_late_event   (block_late_event),
    .edge_late_event    (edge_late_event),
    .peak_valid         (peak_valid),
    .peak_count         (peak_count),
    .pulse_read_address (pulse_read_address),
    .pulse_read_data    (pulse_read_data),
    .pulse_read_ready   (pulse_read_ready)
  );

  // Host interface
  cfr_host u_host (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .host_write_toggle (host_write_toggle),
    .host_read_toggle  (host_read_toggle),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .host_in_reset     (host_in_reset),
    .dsp_write_toggle  (dsp_write_toggle),
    .dsp_read_toggle   (dsp_read_toggle),
    .dsp_error         (dsp_error),
    .dsp_read_data     (dsp_read_data),
    .dsp_in_reset      (dsp_in_reset)
  );

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  // Chains of the top's own flops are inserted by the scan flow
  assign scan_out[47:32] = '0;

endmodule
