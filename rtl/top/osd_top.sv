// OSD post-processor top: spine units, shared tables and the eight partitions.
module osd_top (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [63:0]  out_data,
  input  logic         scan_en,
  input  logic [175:0] scan_in,
  output logic [175:0] scan_out
);

  // RESET
  logic top_rst_n;

  osd_reset_pipe #(
    .STAGES (2)
  ) u_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (top_rst_n)
  );

  // INGRESS TO TABLES AND GROWER
  logic         d2f_write_valid;
  logic [1:0]   d2f_write_bank;
  logic [7:0]   d2f_write_address;
  logic [127:0] d2f_write_data;
  logic         f2d_write_valid;
  logic         f2d_write_bank;
  logic [10:0]  f2d_write_address;
  logic [38:0]  f2d_write_data;
  logic [1:0]   rel_write_valid;
  logic [7:0]   rel_write_address;
  logic [127:0] rel_write_data;
  logic [1:0]   rel_write_taken;
  logic         syn_valid;
  logic         syn_ready;
  logic [2:0]   syn_index;
  logic [127:0] syn_data;
  logic         syn_last;
  logic [7:0]   syn_window;
  logic [3:0]   syn_status;
  logic [1:0]   reach;
  logic         grow_busy;
  logic         grow_half;
  logic         window_free;

  // GROWER TABLE READS
  logic [3:0]        d2f_read_enable;
  logic [3:0][7:0]   d2f_read_address;
  logic [3:0][127:0] d2f_read_data;
  logic [1:0]        f2d_read_enable;
  logic [1:0][10:0]  f2d_read_address;
  logic [1:0][38:0]  f2d_read_data;
  logic [1:0]        rel_read_enable;
  logic [1:0][7:0]   rel_read_address;
  logic [1:0][127:0] rel_read_data;

  // GROWER TO COLLECTOR
  logic        window_done;
  logic [7:0]  window_done_number;
  logic [10:0] window_done_valid;
  logic [10:0] window_done_oversized;
  logic [10:0] window_done_touching;
  logic [3:0]  window_done_status;

  // GROWER TO DISPATCHER
  logic        cluster_valid;
  logic [7:0]  cluster_label;
  logic [7:0]  cluster_window;
  logic [5:0]  cluster_beats;
  logic        cluster_read_enable;
  logic [4:0]  cluster_read_index;
  logic [88:0] cluster_read_data;
  logic        cluster_release;

  // DISPATCHER TO COLLECTOR
  logic         table_write_valid;
  logic         table_write_ready;
  logic [7:0]   table_write_label;
  logic [127:0] table_write_data;

  // SPINE, TOP SIDE
  logic [7:0]        disp_valid;
  logic [127:0]      disp_data;
  logic [7:0]        disp_credit;
  logic [7:0]        disp_ack;
  logic [7:0]        ret_valid;
  logic [7:0]        ret_ready;
  logic [7:0]        ret_last;
  logic [7:0][63:0]  ret_data;

  // SPINE, BETWEEN THE STAGES
  logic [7:0]        spine_rst_n;
  logic [7:0]        spine_disp_valid;
  logic [7:0][127:0] spine_disp_data;
  logic [7:0]        spine_disp_credit;
  logic [7:0]        spine_disp_ack;
  logic [7:0]        spine_ret_valid;
  logic [7:0]        spine_ret_ready;
  logic [7:0]        spine_ret_last;
  logic [7:0][63:0]  spine_ret_data;

  // SPINE, PARTITION SIDE
  logic [7:0]        part_rst_n;
  logic [7:0]        part_disp_valid;
  logic [7:0][127:0] part_disp_data;
  logic [7:0]        part_disp_credit;
  logic [7:0]        part_disp_ack;
  logic [7:0]        part_ret_valid;
  logic [7:0]        part_ret_ready;
  logic [7:0]        part_ret_last;
  logic [7:0][63:0]  part_ret_data;

  // INGRESS
  osd_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (top_rst_n),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_last           (in_last),
    .in_data           (in_data),
    .reach             (reach),
    .d2f_write_valid   (d2f_write_valid),
    .d2f_write_bank    (d2f_write_bank),
    .d2f_write_address (d2f_write_address),
    .d2f_write_data    (d2f_write_data),
    .f2d_write_valid   (f2d_write_valid),
    .f2d_write_bank    (f2d_write_bank),
    .f2d_write_address (f2d_write_address),
    .f2d_write_data    (f2d_write_data),
    .rel_write_valid   (rel_write_valid),
    .rel_write_address (rel_write_address),
    .rel_write_data    (rel_write_data),
    .rel_write_taken   (rel_write_taken),
    .syn_valid         (syn_valid),
    .syn_ready         (syn_ready),
    .syn_index         (syn_index),
    .syn_data          (syn_data),
    .syn_last          (syn_last),
    .syn_window        (syn_window),
    .syn_status        (syn_status),
    .grow_busy         (grow_busy),
    .grow_half         (grow_half),
    .window_free       (window_free)
  );

  // TABLE PORT CHOICE
  // A grower read takes the bank. Table writes come only while nothing grows,
  // and a reliability write waits for a cycle without a read of its bank.
  logic [3:0]       d2f_enable;
  logic [3:0]       d2f_write;
  logic [3:0][7:0]  d2f_address;
  logic [1:0]       f2d_enable;
  logic [1:0]       f2d_write;
  logic [1:0][10:0] f2d_address;
  logic [1:0]       rel_enable;
  logic [1:0][7:0]  rel_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      d2f_write[bank]   = d2f_write_valid & (d2f_write_bank == 2'(bank)) & ~d2f_read_enable[bank];
      d2f_enable[bank]  = d2f_read_enable[bank] | d2f_write[bank];
      d2f_address[bank] = d2f_read_enable[bank] ? d2f_read_address[bank] : d2f_write_address;
    end
    for (int bank = 0; bank < 2; bank++) begin
      f2d_write[bank]       = f2d_write_valid & (f2d_write_bank == 1'(bank)) & ~f2d_read_enable[bank];
      f2d_enable[bank]      = f2d_read_enable[bank] | f2d_write[bank];
      f2d_address[bank]     = f2d_read_enable[bank] ? f2d_read_address[bank] : f2d_write_address;
      rel_write_taken[bank] = rel_write_valid[bank] & ~rel_read_enable[bank];
      rel_enable[bank]      = rel_read_enable[bank] | rel_write_valid[bank];
      rel_address[bank]     = rel_read_enable[bank] ? rel_read_address[bank] : rel_write_address;
    end
  end

  // DETECTOR-TO-FAULT TABLE
  osd_sram_256x128 u_d2f_0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (d2f_enable[0]),
    .write      (d2f_write[0]),
    .address    (d2f_address[0]),
    .write_data (d2f_write_data),
    .read_data  (d2f_read_data[0])
  );

  osd_sram_256x128 u_d2f_1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (d2f_enable[1]),
    .write      (d2f_write[1]),
    .address    (d2f_address[1]),
    .write_data (d2f_write_data),
    .read_data  (d2f_read_data[1])
  );

  osd_sram_256x128 u_d2f_2 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (d2f_enable[2]),
    .write      (d2f_write[2]),
    .address    (d2f_address[2]),
    .write_data (d2f_write_data),
    .read_data  (d2f_read_data[2])
  );

  osd_sram_256x128 u_d2f_3 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (d2f_enable[3]),
    .write      (d2f_write[3]),
    .address    (d2f_address[3]),
    .write_data (d2f_write_data),
    .read_data  (d2f_read_data[3])
  );

  // FAULT-TO-DETECTOR TABLE
  osd_sram_2048x39 u_f2d_0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (f2d_enable[0]),
    .write      (f2d_write[0]),
    .address    (f2d_address[0]),
    .write_data (f2d_write_data),
    .read_data  (f2d_read_data[0])
  );

  osd_sram_2048x39 u_f2d_1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (f2d_enable[1]),
    .write      (f2d_write[1]),
    .address    (f2d_address[1]),
    .write_data (f2d_write_data),
    .read_data  (f2d_read_data[1])
  );

  // RELIABILITIES
  osd_sram_256x128 u_rel_0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (rel_enable[0]),
    .write      (rel_write_taken[0]),
    .address    (rel_address[0]),
    .write_data (rel_write_data),
    .read_data  (rel_read_data[0])
  );

  osd_sram_256x128 u_rel_1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (rel_enable[1]),
    .write      (rel_write_taken[1]),
    .address    (rel_address[1]),
    .write_data (rel_write_data),
    .read_data  (rel_read_data[1])
  );

  // GROWER
  osd_grower u_grower (
    .clk                   (core_clk),
    .rst_n                 (top_rst_n),
    .scan_en               (scan_en),
    .syn_valid             (syn_valid),
    .syn_ready             (syn_ready),
    .syn_index             (syn_index),
    .syn_data              (syn_data),
    .syn_last              (syn_last),
    .syn_window            (syn_window),
    .syn_status            (syn_status),
    .reach                 (reach),
    .grow_busy             (grow_busy),
    .grow_half             (grow_half),
    .d2f_read_enable       (d2f_read_enable),
    .d2f_read_address      (d2f_read_address),
    .d2f_read_data         (d2f_read_data),
    .f2d_read_enable       (f2d_read_enable),
    .f2d_read_address      (f2d_read_address),
    .f2d_read_data         (f2d_read_data),
    .rel_read_enable       (rel_read_enable),
    .rel_read_address      (rel_read_address),
    .rel_read_data         (rel_read_data),
    .window_done           (window_done),
    .window_done_number    (window_done_number),
    .window_done_valid     (window_done_valid),
    .window_done_oversized (window_done_oversized),
    .window_done_touching  (window_done_touching),
    .window_done_status    (window_done_status),
    .cluster_valid         (cluster_valid),
    .cluster_label         (cluster_label),
    .cluster_window        (cluster_window),
    .cluster_beats         (cluster_beats),
    .cluster_read_enable   (cluster_read_enable),
    .cluster_read_index    (cluster_read_index),
    .cluster_read_data     (cluster_read_data),
    .cluster_release       (cluster_release)
  );

  // DISPATCHER
  osd_dispatcher u_dispatcher (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .cluster_valid       (cluster_valid),
    .cluster_label       (cluster_label),
    .cluster_window      (cluster_window),
    .cluster_beats       (cluster_beats),
    .cluster_read_enable (cluster_read_enable),
    .cluster_read_index  (cluster_read_index),
    .cluster_read_data   (cluster_read_data),
    .cluster_release     (cluster_release),
    .disp_valid          (disp_valid),
    .disp_data           (disp_data),
    .disp_credit         (disp_credit),
    .disp_ack            (disp_ack),
    .table_write_valid   (table_write_valid),
    .table_write_ready   (table_write_ready),
    .table_write_label   (table_write_label),
    .table_write_data    (table_write_data)
  );

  // COLLECTOR
  osd_collector u_collector (
    .clk                   (core_clk),
    .rst_n                 (top_rst_n),
    .port_rst_n            (rst_n),
    .scan_en               (scan_en),
    .ret_valid             (ret_valid),
    .ret_ready             (ret_ready),
    .ret_last              (ret_last),
    .ret_data              (ret_data),
    .table_write_valid     (table_write_valid),
    .table_write_ready     (table_write_ready),
    .table_write_label     (table_write_label),
    .table_write_data      (table_write_data),
    .syn_valid             (syn_valid),
    .syn_ready             (syn_ready),
    .syn_last              (syn_last),
    .window_free           (window_free),
    .window_done           (window_done),
    .window_done_number    (window_done_number),
    .window_done_valid     (window_done_valid),
    .window_done_oversized (window_done_oversized),
    .window_done_touching  (window_done_touching),
    .window_done_status    (window_done_status),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_last              (out_last),
    .out_data              (out_data)
  );

  // SPINE STAGES
  osd_spine_stage u_stage_inner_w0 (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .rst_n_out       (spine_rst_n[0]),
    .disp_valid_in   (disp_valid[0]),
    .disp_data_in    (disp_data),
    .disp_credit_out (disp_credit[0]),
    .disp_ack_out    (disp_ack[0]),
    .disp_valid_out  (spine_disp_valid[0]),
    .disp_data_out   (spine_disp_data[0]),
    .disp_credit_in  (spine_disp_credit[0]),
    .disp_ack_in     (spine_disp_ack[0]),
    .ret_valid_in    (spine_ret_valid[0]),
    .ret_ready_out   (spine_ret_ready[0]),
    .ret_last_in     (spine_ret_last[0]),
    .ret_data_in     (spine_ret_data[0]),
    .ret_valid_out   (ret_valid[0]),
    .ret_ready_in    (ret_ready[0]),
    .ret_last_out    (ret_last[0]),
    .ret_data_out    (ret_data[0])
  );

  osd_spine_stage u_stage_outer_w0 (
    .clk             (core_clk),
    .rst_n           (spine_rst_n[0]),
    .scan_en         (scan_en),
    .rst_n_out       (part_rst_n[0]),
    .disp_valid_in   (spine_disp_valid[0]),
    .disp_data_in    (spine_disp_data[0]),
    .disp_credit_out (spine_disp_credit[0]),
    .disp_ack_out    (spine_disp_ack[0]),
    .disp_valid_out  (part_disp_valid[0]),
    .disp_data_out   (part_disp_data[0]),
    .disp_credit_in  (part_disp_credit[0]),
    .disp_ack_in     (part_disp_ack[0]),
    .ret_valid_in    (part_ret_valid[0]),
    .ret_ready_out   (part_ret_ready[0]),
    .ret_last_in     (part_ret_last[0]),
    .ret_data_in     (part_ret_data[0]),
    .ret_valid_out   (spine_ret_valid[0]),
    .ret_ready_in    (spine_ret_ready[0]),
    .ret_last_out    (spine_ret_last[0]),
    .ret_data_out    (spine_ret_data[0])
  );

  osd_spine_stage u_stage_inner_e0 (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .rst_n_out       (spine_rst_n[1]),
    .disp_valid_in   (disp_valid[1]),
    .disp_data_in    (disp_data),
    .disp_credit_out (disp_credit[1]),
    .disp_ack_out    (disp_ack[1]),
    .disp_valid_out  (spine_disp_valid[1]),
    .disp_data_out   (spine_disp_data[1]),
    .disp_credit_in  (spine_disp_credit[1]),
    .disp_ack_in     (spine_disp_ack[1]),
    .ret_valid_in    (spine_ret_valid[1]),
    .ret_ready_out   (spine_ret_ready[1]),
    .ret_last_in     (spine_ret_last[1]),
    .ret_data_in     (spine_ret_data[1]),
    .ret_valid_out   (ret_valid[1]),
    .ret_ready_in    (ret_ready[1]),
    .ret_last_out    (ret_last[1]),
    .ret_data_out    (ret_data[1])
  );

  osd_spine_stage u_stage_outer_e0 (
    .clk             (core_clk),
    .rst_n           (spine_rst_n[1]),
    .scan_en         (scan_en),
    .rst_n_out       (part_rst_n[1]),
    .disp_valid_in   (spine_disp_valid[1]),
    .disp_data_in    (spine_disp_data[1]),
    .disp_credit_out (spine_disp_credit[1]),
    .disp_ack_out    (spine_disp_ack[1]),
    .disp_valid_out  (part_disp_valid[1]),
    .disp_data_out   (part_disp_data[1]),
    .disp_credit_in  (part_disp_credit[1]),
    .disp_ack_in     (part_disp_ack[1]),
    .ret_valid_in    (part_ret_valid[1]),
    .ret_ready_out   (part_ret_ready[1]),
    .ret_last_in     (part_ret_last[1]),
    .ret_data_in     (part_ret_data[1]),
    .ret_valid_out   (spine_ret_valid[1]),
    .ret_ready_in    (spine_ret_ready[1]),
    .ret_last_out    (spine_ret_last[1]),
    .ret_data_out    (spine_ret_data[1])
  );

  osd_spine_stage u_stage_inner_w1 (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .rst_n_out       (spine_rst_n[2]),
    .disp_valid_in   (disp_valid[2]),
    .disp_data_in    (disp_data),
    .disp_credit_out (disp_credit[2]),
    .disp_ack_out    (disp_ack[2]),
    .disp_valid_out  (spine_disp_valid[2]),
    .disp_data_out   (spine_disp_data[2]),
    .disp_credit_in  (spine_disp_credit[2]),
    .disp_ack_in     (spine_disp_ack[2]),
    .ret_valid_in    (spine_ret_valid[2]),
    .ret_ready_out   (spine_ret_ready[2]),
    .ret_last_in     (spine_ret_last[2]),
    .ret_data_in     (spine_ret_data[2]),
    .ret_valid_out   (ret_valid[2]),
    .ret_ready_in    (ret_ready[2]),
    .ret_last_out    (ret_last[2]),
    .ret_data_out    (ret_data[2])
  );

  osd_spine_stage u_stage_outer_w1 (
    .clk             (core_clk),
    .rst_n           (spine_rst_n[2]),
    .scan_en         (scan_en),
    .rst_n_out       (part_rst_n[2]),
    .disp_valid_in   (spine_disp_valid[2]),
    .disp_data_in    (spine_disp_data[2]),
    .disp_credit_out (spine_disp_credit[2]),
    .disp_ack_out    (spine_disp_ack[2]),
    .disp_valid_out  (part_disp_valid[2]),
    .disp_data_out   (part_disp_data[2]),
    .disp_credit_in  (part_disp_credit[2]),
    .disp_ack_in     (part_disp_ack[2]),
    .ret_valid_in    (part_ret_valid[2]),
    .ret_ready_out   (part_ret_ready[2]),
    .ret_last_in     (part_ret_last[2]),
    .ret_data_in     (part_ret_data[2]),
    .ret_valid_out   (spine_ret_valid[2]),
    .ret_ready_in    (spine_ret_ready[2]),
    .ret_last_out    (spine_ret_last[2]),
    .ret_data_out    (spine_ret_data[2])
  );

  osd_spine_stage u_stage_inner_e1 (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .rst_n_out       (spine_rst_n[3]),
    .disp_valid_in   (disp_valid[3]),
    .disp_data_in    (disp_data),
    .disp_credit_out (disp_credit[3]),
    .disp_ack_out    (disp_ack[3]),
    .disp_valid_out  (spine_disp_valid[3]),
    .disp_data_out   (spine_disp_data[3]),
    .disp_credit_in  (spine_disp_credit[3]),
    .disp_ack_in     (spine_disp_ack[3]),
    .ret_valid_in    (spine_ret_valid[3]),
    .ret_ready_out   (spine_ret_ready[3]),
    .ret_last_in     (spine_ret_last[3]),
    .ret_data_in     (spine_ret_data[3]),
    .ret_valid_out   (ret_valid[3]),
    .ret_ready_in    (ret_ready[3]),
    .ret_last_out    (ret_last[3]),
    .ret_data_out    (ret_data[3])
  );

  osd_spine_stage u_stage_outer_e1 (
    .clk             (core_clk),
    .rst_n           (spine_rst_n[3]),
    .scan_en         (scan_en),
    .rst_n_out       (part_rst_n[3]),
    .disp_valid_in   (spine_disp_valid[3]),
    .disp_data_in    (spine_disp_data[3]),
    .disp_credit_out (spine_disp_credit[3]),
    .disp_ack_out    (spine_disp_ack[3]),
    .disp_valid_out  (part_disp_valid[3]),
    .disp_data_out   (part_disp_data[3]),
    .disp_credit_in  (part_disp_credit[3]),
    .disp_ack_in     (part_disp_ack[3]),
    .ret_valid_in    (part_ret_valid[3]),
    .ret_ready_out   (part_ret_ready[3]),
    .ret_last_in     (part_ret_last[3]),
    .ret_data_in     (part_ret_data[3]),
    .ret_valid_out   (spine_ret_valid[3]),
    .ret_ready_in    (spine_ret_ready[3]),
    .ret_last_out    (spine_ret_last[3]),
    .ret_data_out    (spine_ret_data[3])
  );

  osd_spine_stage u_stage_inner_w2 (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .rst_n_out       (spine_rst_n[4]),
    .disp_valid_in   (disp_valid[4]),
    .disp_data_in    (disp_data),
    .disp_credit_out (disp_credit[4]),
    .disp_ack_out    (disp_ack[4]),
    .disp_valid_out  (spine_disp_valid[4]),
    .disp_data_out   (spine_disp_data[4]),
    .disp_credit_in  (spine_disp_credit[4]),
    .disp_ack_in     (spine_disp_ack[4]),
    .ret_valid_in    (spine_ret_valid[4]),
    .ret_ready_out   (spine_ret_ready[4]),
    .ret_last_in     (spine_ret_last[4]),
    .ret_data_in     (spine_ret_data[4]),
    .ret_valid_out   (ret_valid[4]),
    .ret_ready_in    (ret_ready[4]),
    .ret_last_out    (ret_last[4]),
    .ret_data_out    (ret_data[4])
  );

  osd_spine_stage u_stage_outer_w2 (
    .clk             (core_clk),
    .rst_n           (spine_rst_n[4]),
    .scan_en         (scan_en),
    .rst_n_out       (part_rst_n[4]),
    .disp_valid_in   (spine_disp_valid[4]),
    .disp_data_in    (spine_disp_data[4]),
    .disp_credit_out (spine_disp_credit[4]),
    .disp_ack_out    (spine_disp_ack[4]),
    .disp_valid_out  (part_disp_valid[4]),
    .disp_data_out   (part_disp_data[4]),
    .disp_credit_in  (part_disp_credit[4]),
    .disp_ack_in     (part_disp_ack[4]),
    .ret_valid_in    (part_ret_valid[4]),
    .ret_ready_out   (part_ret_ready[4]),
    .ret_last_in     (part_ret_last[4]),
    .ret_data_in     (part_ret_data[4]),
    .ret_valid_out   (spine_ret_valid[4]),
    .ret_ready_in    (spine_ret_ready[4]),
    .ret_last_out    (spine_ret_last[4]),
    .ret_data_out    (spine_ret_data[4])
  );

  osd_spine_stage u_stage_inner_e2 (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .rst_n_out       (spine_rst_n[5]),
    .disp_valid_in   (disp_valid[5]),
    .disp_data_in    (disp_data),
    .disp_credit_out (disp_credit[5]),
    .disp_ack_out    (disp_ack[5]),
    .disp_valid_out  (spine_disp_valid[5]),
    .disp_data_out   (spine_disp_data[5]),
    .disp_credit_in  (spine_disp_credit[5]),
    .disp_ack_in     (spine_disp_ack[5]),
    .ret_valid_in    (spine_ret_valid[5]),
    .ret_ready_out   (spine_ret_ready[5]),
    .ret_last_in     (spine_ret_last[5]),
    .ret_data_in     (spine_ret_data[5]),
    .ret_valid_out   (ret_valid[5]),
    .ret_ready_in    (ret_ready[5]),
    .ret_last_out    (ret_last[5]),
    .ret_data_out    (ret_data[5])
  );

  osd_spine_stage u_stage_outer_e2 (
    .clk             (core_clk),
    .rst_n           (spine_rst_n[5]),
    .scan_en         (scan_en),
    .rst_n_out       (part_rst_n[5]),
    .disp_valid_in   (spine_disp_valid[5]),
    .disp_data_in    (spine_disp_data[5]),
    .disp_credit_out (spine_disp_credit[5]),
    .disp_ack_out    (spine_disp_ack[5]),
    .disp_valid_out  (part_disp_valid[5]),
    .disp_data_out   (part_disp_data[5]),
    .disp_credit_in  (part_disp_credit[5]),
    .disp_ack_in     (part_disp_ack[5]),
    .ret_valid_in    (part_ret_valid[5]),
    .ret_ready_out   (part_ret_ready[5]),
    .ret_last_in     (part_ret_last[5]),
    .ret_data_in     (part_ret_data[5]),
    .ret_valid_out   (spine_ret_valid[5]),
    .ret_ready_in    (spine_ret_ready[5]),
    .ret_last_out    (spine_ret_last[5]),
    .ret_data_out    (spine_ret_data[5])
  );

  osd_spine_stage u_stage_inner_w3 (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .rst_n_out       (spine_rst_n[6]),
    .disp_valid_in   (disp_valid[6]),
    .disp_data_in    (disp_data),
    .disp_credit_out (disp_credit[6]),
    .disp_ack_out    (disp_ack[6]),
    .disp_valid_out  (spine_disp_valid[6]),
    .disp_data_out   (spine_disp_data[6]),
    .disp_credit_in  (spine_disp_credit[6]),
    .disp_ack_in     (spine_disp_ack[6]),
    .ret_valid_in    (spine_ret_valid[6]),
    .ret_ready_out   (spine_ret_ready[6]),
    .ret_last_in     (spine_ret_last[6]),
    .ret_data_in     (spine_ret_data[6]),
    .ret_valid_out   (ret_valid[6]),
    .ret_ready_in    (ret_ready[6]),
    .ret_last_out    (ret_last[6]),
    .ret_data_out    (ret_data[6])
  );

  osd_spine_stage u_stage_outer_w3 (
    .clk             (core_clk),
    .rst_n           (spine_rst_n[6]),
    .scan_en         (scan_en),
    .rst_n_out       (part_rst_n[6]),
    .disp_valid_in   (spine_disp_valid[6]),
    .disp_data_in    (spine_disp_data[6]),
    .disp_credit_out (spine_disp_credit[6]),
    .disp_ack_out    (spine_disp_ack[6]),
    .disp_valid_out  (part_disp_valid[6]),
    .disp_data_out   (part_disp_data[6]),
    .disp_credit_in  (part_disp_credit[6]),
    .disp_ack_in     (part_disp_ack[6]),
    .ret_valid_in    (part_ret_valid[6]),
    .ret_ready_out   (part_ret_ready[6]),
    .ret_last_in     (part_ret_last[6]),
    .ret_data_in     (part_ret_data[6]),
    .ret_valid_out   (spine_ret_valid[6]),
    .ret_ready_in    (spine_ret_ready[6]),
    .ret_last_out    (spine_ret_last[6]),
    .ret_data_out    (spine_ret_data[6])
  );

  osd_spine_stage u_stage_inner_e3 (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .rst_n_out       (spine_rst_n[7]),
    .disp_valid_in   (disp_valid[7]),
    .disp_data_in    (disp_data),
    .disp_credit_out (disp_credit[7]),
    .disp_ack_out    (disp_ack[7]),
    .disp_valid_out  (spine_disp_valid[7]),
    .disp_data_out   (spine_disp_data[7]),
    .disp_credit_in  (spine_disp_credit[7]),
    .disp_ack_in     (spine_disp_ack[7]),
    .ret_valid_in    (spine_ret_valid[7]),
    .ret_ready_out   (spine_ret_ready[7]),
    .ret_last_in     (spine_ret_last[7]),
    .ret_data_in     (spine_ret_data[7]),
    .ret_valid_out   (ret_valid[7]),
    .ret_ready_in    (ret_ready[7]),
    .ret_last_out    (ret_last[7]),
    .ret_data_out    (ret_data[7])
  );

  osd_spine_stage u_stage_outer_e3 (
    .clk             (core_clk),
    .rst_n           (spine_rst_n[7]),
    .scan_en         (scan_en),
    .rst_n_out       (part_rst_n[7]),
    .disp_valid_in   (spine_disp_valid[7]),
    .disp_data_in    (spine_disp_data[7]),
    .disp_credit_out (spine_disp_credit[7]),
    .disp_ack_out    (spine_disp_ack[7]),
    .disp_valid_out  (part_disp_valid[7]),
    .disp_data_out   (part_disp_data[7]),
    .disp_credit_in  (part_disp_credit[7]),
    .disp_ack_in     (part_disp_ack[7]),
    .ret_valid_in    (part_ret_valid[7]),
    .ret_ready_out   (part_ret_ready[7]),
    .ret_last_in     (part_ret_last[7]),
    .ret_data_in     (part_ret_data[7]),
    .ret_valid_out   (spine_ret_valid[7]),
    .ret_ready_in    (spine_ret_ready[7]),
    .ret_last_out    (spine_ret_last[7]),
    .ret_data_out    (spine_ret_data[7])
  );

  // PARTITIONS
  osd_part u_part_w0 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n[0]),
    .disp_valid  (part_disp_valid[0]),
    .disp_data   (part_disp_data[0]),
    .disp_ack    (part_disp_ack[0]),
    .disp_credit (part_disp_credit[0]),
    .ret_valid   (part_ret_valid[0]),
    .ret_ready   (part_ret_ready[0]),
    .ret_last    (part_ret_last[0]),
    .ret_data    (part_ret_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:0]),
    .scan_out    (scan_out[15:0])
  );

  osd_part u_part_e0 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n[1]),
    .disp_valid  (part_disp_valid[1]),
    .disp_data   (part_disp_data[1]),
    .disp_ack    (part_disp_ack[1]),
    .disp_credit (part_disp_credit[1]),
    .ret_valid   (part_ret_valid[1]),
    .ret_ready   (part_ret_ready[1]),
    .ret_last    (part_ret_last[1]),
    .ret_data    (part_ret_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:16]),
    .scan_out    (scan_out[31:16])
  );

  osd_part u_part_w1 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n[2]),
    .disp_valid  (part_disp_valid[2]),
    .disp_data   (part_disp_data[2]),
    .disp_ack    (part_disp_ack[2]),
    .disp_credit (part_disp_credit[2]),
    .ret_valid   (part_ret_valid[2]),
    .ret_ready   (part_ret_ready[2]),
    .ret_last    (part_ret_last[2]),
    .ret_data    (part_ret_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:32]),
    .scan_out    (scan_out[47:32])
  );

  osd_part u_part_e1 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n[3]),
    .disp_valid  (part_disp_valid[3]),
    .disp_data   (part_disp_data[3]),
    .disp_ack    (part_disp_ack[3]),
    .disp_credit (part_disp_credit[3]),
    .ret_valid   (part_ret_valid[3]),
    .ret_ready   (part_ret_ready[3]),
    .ret_last    (part_ret_last[3]),
    .ret_data    (part_ret_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:48]),
    .scan_out    (scan_out[63:48])
  );

  osd_part u_part_w2 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n[4]),
    .disp_valid  (part_disp_valid[4]),
    .disp_data   (part_disp_data[4]),
    .disp_ack    (part_disp_ack[4]),
    .disp_credit (part_disp_credit[4]),
    .ret_valid   (part_ret_valid[4]),
    .ret_ready   (part_ret_ready[4]),
    .ret_last    (part_ret_last[4]),
    .ret_data    (part_ret_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[79:64]),
    .scan_out    (scan_out[79:64])
  );

  osd_part u_part_e2 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n[5]),
    .disp_valid  (part_disp_valid[5]),
    .disp_data   (part_disp_data[5]),
    .disp_ack    (part_disp_ack[5]),
    .disp_credit (part_disp_credit[5]),
    .ret_valid   (part_ret_valid[5]),
    .ret_ready   (part_ret_ready[5]),
    .ret_last    (part_ret_last[5]),
    .ret_data    (part_ret_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[95:80]),
    .scan_out    (scan_out[95:80])
  );

  osd_part u_part_w3 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n[6]),
    .disp_valid  (part_disp_valid[6]),
    .disp_data   (part_disp_data[6]),
    .disp_ack    (part_disp_ack[6]),
    .disp_credit (part_disp_credit[6]),
    .ret_valid   (part_ret_valid[6]),
    .ret_ready   (part_ret_ready[6]),
    .ret_last    (part_ret_last[6]),
    .ret_data    (part_ret_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[111:96]),
    .scan_out    (scan_out[111:96])
  );

  osd_part u_part_e3 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n[7]),
    .disp_valid  (part_disp_valid[7]),
    .disp_data   (part_disp_data[7]),
    .disp_ack    (part_disp_ack[7]),
    .disp_credit (part_disp_credit[7]),
    .ret_valid   (part_ret_valid[7]),
    .ret_ready   (part_ret_ready[7]),
    .ret_last    (part_ret_last[7]),
    .ret_data    (part_ret_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[127:112]),
    .scan_out    (scan_out[127:112])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, so their ports are tied here.
  assign scan_out[175:128] = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[175:128];

endmodule
