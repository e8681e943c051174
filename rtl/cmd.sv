// Clutter-map detector and plot extractor of the radar processor.
module cmd #(
  parameter int UPDATE_ENGINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // SAMPLES
  input  logic         smp_valid,
  input  logic         smp_sweep,
  input  logic [31:0]  smp_data,
  input  logic [11:0]  smp_azimuth,
  input  logic [8:0]   smp_offset,

  // MAP READ
  input  logic         mrd_valid,
  output logic         mrd_ready,
  input  logic [95:0]  mrd_data,

  // MAP WRITE
  output logic         mwr_valid,
  input  logic         mwr_ready,
  output logic [95:0]  mwr_data,

  // PLOTS
  output logic         plot_valid,
  input  logic         plot_ready,
  output logic [127:0] plot_data,

  // CONTROL RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out,
  output logic         ring_out_frame,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  // Each domain also sees the other's reset. The reset_sync catches a pulse of
  // any length, and the sync_bit behind it, reset by the receiving domain, moves
  // its asynchronous assertion onto the receiving clock. Several flops take the
  // view as data, so both of its edges must arrive on a clock edge.
  logic clk_rst_n;
  logic ring_rst_sync_n;
  logic clk_reset_caught_n;
  logic ring_reset_caught_n;
  logic clk_reset_seen_n;
  logic ring_reset_seen_n;
  logic clk_side_in_reset;
  logic ring_side_in_reset;

  reset_sync u_clk_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (clk_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (ring_rst_sync_n)
  );

  // clk reset as the ring node sees it
  reset_sync u_clk_reset_to_ring (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (clk_reset_caught_n)
  );

  sync_bit u_clk_reset_seen (
    .clk    (ring_clk),
    .rst_n  (ring_rst_sync_n),
    .data   (clk_reset_caught_n),
    .synced (clk_reset_seen_n)
  );

  // ring reset as the clk side sees it
  reset_sync u_ring_reset_to_clk (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (ring_reset_caught_n)
  );

  sync_bit u_ring_reset_seen (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .data   (ring_reset_caught_n),
    .synced (ring_reset_seen_n)
  );

  assign clk_side_in_reset  = ~clk_reset_seen_n;
  assign ring_side_in_reset = ~ring_reset_seen_n;

  // NETS BETWEEN UNITS
  logic [4:0]     cfg_sweeps;
  logic [11:0]    cfg_rows;
  logic           north;
  logic [31:0]    port_data;
  logic           read_slot_next;
  logic           beat_valid;
  logic           beat_first;
  logic [11:0]    beat_index;
  logic [8:0]     beat_column;
  logic [31:0]    beat_data;
  logic           sweep_mapped;
  logic           sweep_row_first;
  logic           sweep_row_last;
  logic [11:0]    sweep_row;
  logic [8:0]     sweep_offset;
  logic [11:0]    sweep_azimuth;
  logic [11:0]    sweep_last_row_of_scan;
  logic [11:0]    sweep_next_row;
  logic           sweep_drop_rows;
  logic           fill_request;
  logic [11:0]    fill_rows;
  logic [3:0]     fill_row;
  logic [8:0]     fill_offset;
  logic [2:0]     input_flags;
  logic           cfg_detect;
  logic [511:0]   column_valid;
  logic           columns_cleared;
  logic [8:0]     wrap_ow;
  logic           wrap_ow_valid;
  logic [8:0]     wrap_offset;
  logic           threshold_write;
  logic [8:0]     threshold_write_column;
  logic [31:0]    threshold_write_data;
  logic           close_next;
  logic [8:0]     close_next_column;
  logic           close_old_valid;
  logic           det_valid;
  logic           det_first;
  logic [11:0]    det_beat;
  logic [1:0]     det_hit;
  logic [31:0]    det_magnitude;
  logic [11:0]    det_azimuth;
  logic           total_valid;
  logic [23:0]    total_sum;
  logic [31:0]    total_square;
  logic [16:0]    total_reciprocal;
  logic [8:0]     total_column;
  logic [8:0]     total_position;
  logic [3:0]     total_row;
  logic           total_hit;
  logic           tu_valid;
  logic [2:0]     tu_tag;
  logic [95:0]    tu_word;
  logic           tu_result_valid;
  logic [2:0]     tu_result_tag;
  logic [31:0]    tu_result_thresholds;
  logic [95:0]    old_word;
  logic [1:0]     prefetch_flags;
  logic [5:0]     shape_index_a;
  logic [5:0]     shape_index_b;
  logic [15:0]    shape_factor_a;
  logic [15:0]    shape_factor_b;
  logic [15:0]    cfg_alpha_slow;
  logic [15:0]    cfg_alpha_fast;
  logic [6:0]     map_flags;
  logic           run_beat_valid;
  logic           run_beat_first;
  logic           run_beat_last;
  logic [11:0]    run_beat_index;
  logic [1:0]     run_beat_hit;
  logic           run_beat_new;
  logic           run_beat_end;
  logic [12:0]    run_start;
  logic [12:0]    run_end;
  logic [28:0]    run_amp;
  logic [11:0]    run_sweep_azimuth;
  logic           runs_dropped;
  logic           alloc_ready;
  logic [8:0]     alloc_label;
  logic           alloc_take;
  logic           merge_push;
  logic [8:0]     merge_a;
  logic [8:0]     merge_b;
  logic           merge_parity;
  logic           merge_full;
  logic           merge_backlog;
  logic [1:0]     merge_waiting;
  logic           sweep_start;
  logic [11:0]    sweep_number;
  logic [11:0]    sweep_start_azimuth;
  logic [9:0]     list_count0;
  logic [9:0]     list_count1;
  logic           list_closed0;
  logic           list_closed1;
  logic           walk_read;
  logic           walk_read_list;
  logic [8:0]     walk_read_index;
  logic           eng_rd_req;
  logic           eng_rd_list;
  logic [8:0]     eng_rd_index;
  logic           eng_rd_grant;
  logic [63:0]    eng_rd_data;
  logic           eng_wr_req;
  logic           eng_wr_list;
  logic [8:0]     eng_wr_index;
  logic [8:0]     eng_wr_label;
  logic           eng_wr_grant;
  logic           labels_full;
  logic           merge_dropped;
  logic           op_valid;
  logic [2:0]     op_code;
  logic [8:0]     op_root;
  logic           op_check;
  logic [12:0]    op_start;
  logic [12:0]    op_end;
  logic [28:0]    op_amp;
  logic [8:0]     op_index;
  logic           op_list;
  logic [8:0]     op_label;
  logic           op_rewrite;
  logic           op_add;
  logic           op_next;
  logic [11:0]    proc_sweep;
  logic [11:0]    proc_azimuth;
  logic [11:0]    close_sweep;
  logic           link_valid;
  logic [8:0]     link_loser;
  logic [8:0]     link_winner;
  logic           link_next;
  logic           link_owed;
  logic [8:0]     link_flight [5];
  logic [8:0]     link_winner_next;
  logic [8:0]     op_other;
  logic           add_valid;
  logic           wb_valid;
  logic [8:0]     wb_addr;
  logic           wb_aging;
  logic           wb_active;
  logic           close_valid;
  logic [8:0]     close_root;
  logic           rewrite_pending;
  logic [8:0]     rewrite_oldest;
  logic           rewrite_room;
  logic           closer_ready;
  logic [9:0]     labels_in_use;
  logic           rec_valid;
  logic [31:0]    rec_amplitude;
  logic [45:0]    rec_range_moment;
  logic [43:0]    rec_azimuth_moment;
  logic [11:0]    rec_first_azimuth;
  logic [11:0]    rec_span;
  logic [12:0]    rec_range_first;
  logic [12:0]    rec_range_last;
  logic [7:0]     rec_runs;
  logic           rec_saturated;
  logic           rec_split;
  logic           rec_continued;
  logic [4:0]     plot_flags;
  logic           plot_sent;

  // MAP PATH
  sample_input u_sample_input (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .smp_valid                (smp_valid),
    .smp_sweep                (smp_sweep),
    .smp_data                 (smp_data),
    .smp_azimuth              (smp_azimuth),
    .smp_offset               (smp_offset),
    .cfg_sweeps               (cfg_sweeps),
    .cfg_rows                 (cfg_rows),
    .north                    (north),
    .port_data                (port_data),
    .read_slot_next           (read_slot_next),
    .beat_valid               (beat_valid),
    .beat_first               (beat_first),
    .beat_index               (beat_index),
    .beat_column              (beat_column),
    .beat_data                (beat_data),
    .sweep_mapped             (sweep_mapped),
    .sweep_row_first          (sweep_row_first),
    .sweep_row_last           (sweep_row_last),
    .sweep_row                (sweep_row),
    .sweep_offset             (sweep_offset),
    .sweep_azimuth            (sweep_azimuth),
    .sweep_last_row_of_scan   (sweep_last_row_of_scan),
    .sweep_next_row           (sweep_next_row),
    .sweep_drop_rows          (sweep_drop_rows),
    .fill_request             (fill_request),
    .fill_rows                (fill_rows),
    .fill_row                 (fill_row),
    .fill_offset              (fill_offset),
    .flag_set_map_input       (input_flags)
  );

  detector u_detector (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .cfg_detect               (cfg_detect),
    .beat_valid               (beat_valid),
    .beat_first               (beat_first),
    .beat_index               (beat_index),
    .beat_column              (beat_column),
    .beat_data                (beat_data),
    .sweep_mapped             (sweep_mapped),
    .sweep_row_last           (sweep_row_last),
    .sweep_azimuth            (sweep_azimuth),
    .column_valid             (column_valid),
    .columns_cleared          (columns_cleared),
    .wrap_ow                  (wrap_ow),
    .wrap_ow_valid            (wrap_ow_valid),
    .wrap_offset              (wrap_offset),
    .threshold_write          (threshold_write),
    .threshold_write_column   (threshold_write_column),
    .threshold_write_data     (threshold_write_data),
    .close_next               (close_next),
    .close_next_column        (close_next_column),
    .close_old_valid          (close_old_valid),
    .det_valid                (det_valid),
    .det_first                (det_first),
    .det_beat                 (det_beat),
    .det_hit                  (det_hit),
    .det_magnitude            (det_magnitude),
    .det_azimuth              (det_azimuth)
  );

  accumulator u_accumulator (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .port_data                (port_data),
    .beat_valid               (beat_valid),
    .beat_index               (beat_index),
    .beat_column              (beat_column),
    .beat_data                (beat_data),
    .sweep_mapped             (sweep_mapped),
    .sweep_row_first          (sweep_row_first),
    .sweep_row_last           (sweep_row_last),
    .sweep_row                (sweep_row),
    .det_hit                  (det_hit),
    .total_valid              (total_valid),
    .total_sum                (total_sum),
    .total_square             (total_square),
    .total_reciprocal         (total_reciprocal),
    .total_column             (total_column),
    .total_position           (total_position),
    .total_row                (total_row),
    .total_hit                (total_hit)
  );

  map_prefetch u_map_prefetch (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .mrd_valid                (mrd_valid),
    .mrd_ready                (mrd_ready),
    .mrd_data                 (mrd_data),
    .beat_valid               (beat_valid),
    .beat_first               (beat_first),
    .north                    (north),
    .sweep_mapped             (sweep_mapped),
    .sweep_row_first          (sweep_row_first),
    .sweep_row_last           (sweep_row_last),
    .sweep_row                (sweep_row),
    .sweep_offset             (sweep_offset),
    .sweep_last_row_of_scan   (sweep_last_row_of_scan),
    .sweep_next_row           (sweep_next_row),
    .sweep_drop_rows          (sweep_drop_rows),
    .read_slot_next           (read_slot_next),
    .close_next               (close_next),
    .close_next_column        (close_next_column),
    .tu_valid                 (tu_valid),
    .tu_tag                   (tu_tag),
    .tu_word                  (tu_word),
    .tu_result_valid          (tu_result_valid),
    .tu_result_tag            (tu_result_tag),
    .tu_result_thresholds     (tu_result_thresholds),
    .threshold_write          (threshold_write),
    .threshold_write_column   (threshold_write_column),
    .threshold_write_data     (threshold_write_data),
    .column_valid             (column_valid),
    .columns_cleared          (columns_cleared),
    .wrap_ow                  (wrap_ow),
    .wrap_ow_valid            (wrap_ow_valid),
    .wrap_offset              (wrap_offset),
    .old_word                 (old_word),
    .flags                    (prefetch_flags)
  );

  threshold_unit u_threshold_unit (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .word_valid               (tu_valid),
    .word_tag                 (tu_tag),
    .word                     (tu_word),
    .shape_index_a            (shape_index_a),
    .shape_index_b            (shape_index_b),
    .shape_factor_a           (shape_factor_a),
    .shape_factor_b           (shape_factor_b),
    .result_valid             (tu_result_valid),
    .result_tag               (tu_result_tag),
    .result_thresholds        (tu_result_thresholds)
  );

  map_update #(
    .UPDATE_ENGINES (UPDATE_ENGINES)
  ) u_map_update (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .test_enable              (scan_en),
    .cfg_alpha_slow           (cfg_alpha_slow),
    .cfg_alpha_fast           (cfg_alpha_fast),
    .total_valid              (total_valid),
    .total_sum                (total_sum),
    .total_square             (total_square),
    .total_reciprocal         (total_reciprocal),
    .total_column             (total_column),
    .total_position           (total_position),
    .total_row                (total_row),
    .total_hit                (total_hit),
    .close_old_valid          (close_old_valid),
    .old_word                 (old_word),
    .north                    (north),
    .fill_request             (fill_request),
    .fill_rows                (fill_rows),
    .fill_row                 (fill_row),
    .fill_offset              (fill_offset),
    .input_flags              (input_flags),
    .prefetch_flags           (prefetch_flags),
    .mwr_valid                (mwr_valid),
    .mwr_ready                (mwr_ready),
    .mwr_data                 (mwr_data),
    .map_flags                (map_flags)
  );

  // PLOT EXTRACTOR
  run_builder u_run_builder (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .det_valid                (det_valid),
    .det_first                (det_first),
    .det_beat                 (det_beat),
    .det_hit                  (det_hit),
    .det_magnitude            (det_magnitude),
    .det_azimuth              (det_azimuth),
    .beat_valid               (run_beat_valid),
    .beat_first               (run_beat_first),
    .beat_last                (run_beat_last),
    .beat_index               (run_beat_index),
    .beat_hit                 (run_beat_hit),
    .beat_run_new             (run_beat_new),
    .beat_run_end             (run_beat_end),
    .run_start                (run_start),
    .run_end                  (run_end),
    .run_amp                  (run_amp),
    .sweep_azimuth            (run_sweep_azimuth),
    .runs_dropped             (runs_dropped)
  );

  run_walker u_run_walker (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .beat_valid               (run_beat_valid),
    .beat_first               (run_beat_first),
    .beat_last                (run_beat_last),
    .beat_index               (run_beat_index),
    .beat_hit                 (run_beat_hit),
    .beat_run_new             (run_beat_new),
    .beat_run_end             (run_beat_end),
    .run_start                (run_start),
    .run_end                  (run_end),
    .run_amp                  (run_amp),
    .sweep_azimuth            (run_sweep_azimuth),
    .alloc_ready              (alloc_ready),
    .alloc_label              (alloc_label),
    .alloc_take               (alloc_take),
    .merge_push               (merge_push),
    .merge_a                  (merge_a),
    .merge_b                  (merge_b),
    .merge_parity             (merge_parity),
    .merge_full               (merge_full),
    .merge_backlog            (merge_backlog),
    .merge_waiting            (merge_waiting),
    .sweep_start              (sweep_start),
    .sweep_number             (sweep_number),
    .sweep_start_azimuth      (sweep_start_azimuth),
    .list_count0              (list_count0),
    .list_count1              (list_count1),
    .list_closed0             (list_closed0),
    .list_closed1             (list_closed1),
    .walk_read                (walk_read),
    .walk_read_list           (walk_read_list),
    .walk_read_index          (walk_read_index),
    .eng_rd_req               (eng_rd_req),
    .eng_rd_list              (eng_rd_list),
    .eng_rd_index             (eng_rd_index),
    .eng_rd_grant             (eng_rd_grant),
    .eng_rd_data              (eng_rd_data),
    .eng_wr_req               (eng_wr_req),
    .eng_wr_list              (eng_wr_list),
    .eng_wr_index             (eng_wr_index),
    .eng_wr_label             (eng_wr_label),
    .eng_wr_grant             (eng_wr_grant),
    .labels_full              (labels_full),
    .merge_dropped            (merge_dropped)
  );

  label_table u_label_table (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .alloc_ready              (alloc_ready),
    .alloc_label              (alloc_label),
    .alloc_take               (alloc_take),
    .merge_push               (merge_push),
    .merge_a                  (merge_a),
    .merge_b                  (merge_b),
    .merge_parity             (merge_parity),
    .merge_full               (merge_full),
    .merge_backlog            (merge_backlog),
    .merge_waiting            (merge_waiting),
    .sweep_start              (sweep_start),
    .sweep_number             (sweep_number),
    .sweep_start_azimuth      (sweep_start_azimuth),
    .list_count0              (list_count0),
    .list_count1              (list_count1),
    .list_closed0             (list_closed0),
    .list_closed1             (list_closed1),
    .walk_read                (walk_read),
    .walk_read_list           (walk_read_list),
    .walk_read_index          (walk_read_index),
    .eng_rd_req               (eng_rd_req),
    .eng_rd_list              (eng_rd_list),
    .eng_rd_index             (eng_rd_index),
    .eng_rd_grant             (eng_rd_grant),
    .eng_rd_data              (eng_rd_data),
    .op_valid                 (op_valid),
    .op_code                  (op_code),
    .op_root                  (op_root),
    .op_other                 (op_other),
    .op_check                 (op_check),
    .op_start                 (op_start),
    .op_end                   (op_end),
    .op_amp                   (op_amp),
    .op_index                 (op_index),
    .op_list                  (op_list),
    .op_label                 (op_label),
    .op_rewrite               (op_rewrite),
    .op_add                   (op_add),
    .op_next                  (op_next),
    .proc_sweep               (proc_sweep),
    .proc_azimuth             (proc_azimuth),
    .close_sweep              (close_sweep),
    .link_valid               (link_valid),
    .link_loser               (link_loser),
    .link_winner              (link_winner),
    .link_next                (link_next),
    .link_owed                (link_owed),
    .link_flight              (link_flight),
    .link_winner_next         (link_winner_next),
    .add_valid                (add_valid),
    .wb_valid                 (wb_valid),
    .wb_addr                  (wb_addr),
    .wb_aging                 (wb_aging),
    .wb_active                (wb_active),
    .close_valid              (close_valid),
    .close_root               (close_root),
    .rewrite_pending          (rewrite_pending),
    .rewrite_oldest           (rewrite_oldest),
    .rewrite_room             (rewrite_room),
    .closer_ready             (closer_ready),
    .labels_in_use            (labels_in_use)
  );

  feature_store u_feature_store (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .op_valid                 (op_valid),
    .op_code                  (op_code),
    .op_root                  (op_root),
    .op_other                 (op_other),
    .op_check                 (op_check),
    .op_start                 (op_start),
    .op_end                   (op_end),
    .op_amp                   (op_amp),
    .op_index                 (op_index),
    .op_list                  (op_list),
    .op_label                 (op_label),
    .op_rewrite               (op_rewrite),
    .op_add                   (op_add),
    .op_next                  (op_next),
    .proc_sweep               (proc_sweep),
    .proc_azimuth             (proc_azimuth),
    .close_sweep              (close_sweep),
    .link_valid               (link_valid),
    .link_loser               (link_loser),
    .link_winner              (link_winner),
    .link_next                (link_next),
    .link_owed                (link_owed),
    .link_flight              (link_flight),
    .link_winner_next         (link_winner_next),
    .add_valid                (add_valid),
    .wb_valid                 (wb_valid),
    .wb_addr                  (wb_addr),
    .wb_aging                 (wb_aging),
    .wb_active                (wb_active),
    .close_valid              (close_valid),
    .close_root               (close_root),
    .rewrite_pending          (rewrite_pending),
    .rewrite_oldest           (rewrite_oldest),
    .rewrite_room             (rewrite_room),
    .eng_wr_req               (eng_wr_req),
    .eng_wr_list              (eng_wr_list),
    .eng_wr_index             (eng_wr_index),
    .eng_wr_label             (eng_wr_label),
    .eng_wr_grant             (eng_wr_grant),
    .rec_valid                (rec_valid),
    .rec_amplitude            (rec_amplitude),
    .rec_range_moment         (rec_range_moment),
    .rec_azimuth_moment       (rec_azimuth_moment),
    .rec_first_azimuth        (rec_first_azimuth),
    .rec_span                 (rec_span),
    .rec_range_first          (rec_range_first),
    .rec_range_last           (rec_range_last),
    .rec_runs                 (rec_runs),
    .rec_saturated            (rec_saturated),
    .rec_split                (rec_split),
    .rec_continued            (rec_continued)
  );

  plot_closer u_plot_closer (
    .clk                      (clk),
    .rst_n                    (clk_rst_n),
    .rec_valid                (rec_valid),
    .rec_amplitude            (rec_amplitude),
    .rec_range_moment         (rec_range_moment),
    .rec_azimuth_moment       (rec_azimuth_moment),
    .rec_first_azimuth        (rec_first_azimuth),
    .rec_span                 (rec_span),
    .rec_range_first          (rec_range_first),
    .rec_range_last           (rec_range_last),
    .rec_runs                 (rec_runs),
    .rec_saturated            (rec_saturated),
    .rec_split                (rec_split),
    .rec_continued            (rec_continued),
    .closer_ready             (closer_ready),
    .plot_valid               (plot_valid),
    .plot_ready               (plot_ready),
    .plot_data                (plot_data),
    .runs_dropped             (runs_dropped),
    .labels_full              (labels_full),
    .merge_dropped            (merge_dropped),
    .plot_flags               (plot_flags),
    .plot_sent                (plot_sent)
  );

  // CONTROL RING AND REGISTERS
  logic        bridge_request;
  logic        bridge_write;
  logic [7:0]  bridge_address;
  logic [15:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [15:0] bridge_read_data;
  logic [1:0]  bridge_status;
  logic        collision_toggle;
  logic [12:0] flag_set;

  ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .clk_side_in_reset  (clk_side_in_reset),
    .ring_in            (ring_in),
    .ring_in_frame      (ring_in_frame),
    .ring_out           (ring_out),
    .ring_out_frame     (ring_out_frame),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_status      (bridge_status),
    .collision_toggle   (collision_toggle)
  );

  // STATUS bit order of the interface document
  assign flag_set = {
    1'b0,             // ring_collision, raised inside the registers
    plot_flags[4],    // sum_saturated
    map_flags[6],     // sweep_short
    map_flags[5],     // scan_short
    map_flags[4],     // scan_long
    plot_flags[3],    // plot_dropped
    plot_flags[2],    // merge_dropped
    plot_flags[1],    // labels_full
    plot_flags[0],    // runs_dropped
    map_flags[3:0]    // mrd_late, mrd_discarded, mwr_lost, mwr_dropped
  };

  control_registers u_control_registers (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .ring_side_in_reset (ring_side_in_reset),
    .node_sees_reset    (clk_side_in_reset),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_status      (bridge_status),
    .collision_toggle   (collision_toggle),
    .test_enable        (scan_en),
    .north              (north),
    .cfg_detect         (cfg_detect),
    .cfg_sweeps         (cfg_sweeps),
    .cfg_rows           (cfg_rows),
    .cfg_alpha_slow     (cfg_alpha_slow),
    .cfg_alpha_fast     (cfg_alpha_fast),
    .shape_index_a      (shape_index_a),
    .shape_factor_a     (shape_factor_a),
    .shape_index_b      (shape_index_b),
    .shape_factor_b     (shape_factor_b),
    .flag_set           (flag_set),
    .labels_in_use      (labels_in_use),
    .plot_sent          (plot_sent)
  );

  // SCAN
  // Scan insertion connects the chains to these ports.
  assign scan_out = 9'd0;

endmodule
