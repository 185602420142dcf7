// Cluster grower: claims by generations, probe, admission by whole layers and the two cluster buffers.
module osd_grower (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // INGRESS
  input  logic                 syn_valid,
  output logic                 syn_ready,
  input  logic [2:0]           syn_index,
  input  logic [127:0]         syn_data,
  input  logic                 syn_last,
  input  logic [7:0]           syn_window,
  input  logic [3:0]           syn_status,
  input  logic [1:0]           reach,
  output logic                 grow_busy,
  output logic                 grow_half,

  // TABLE READS
  output logic [3:0]           d2f_read_enable,
  output logic [3:0][7:0]      d2f_read_address,
  input  logic [3:0][127:0]    d2f_read_data,
  output logic [1:0]           f2d_read_enable,
  output logic [1:0][10:0]     f2d_read_address,
  input  logic [1:0][38:0]     f2d_read_data,
  output logic [1:0]           rel_read_enable,
  output logic [1:0][7:0]      rel_read_address,
  input  logic [1:0][127:0]    rel_read_data,

  // WINDOW END
  output logic                 window_done,
  output logic [7:0]           window_done_number,
  output logic [10:0]          window_done_valid,
  output logic [10:0]          window_done_oversized,
  output logic [10:0]          window_done_touching,
  output logic [3:0]           window_done_status,

  // CLUSTER BUFFER
  output logic                 cluster_valid,
  output logic [7:0]           cluster_label,
  output logic [7:0]           cluster_window,
  output logic [5:0]           cluster_beats,
  input  logic                 cluster_read_enable,
  input  logic [4:0]           cluster_read_index,
  output logic [88:0]          cluster_read_data,
  input  logic                 cluster_release
);

  // Phases of the growing cluster
  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    PROBE,
    DRAIN,
    COMPACT,
    ENUMERATE,
    BUILD,
    CLOSE
  } phase_t;

  phase_t phase;

  // WINDOW REGISTERS
  logic       window_active;
  logic       window_start;
  logic       window_end;
  logic [7:0] window_number;
  logic [3:0] window_status;
  logic       reach_two;
  logic       window_clock;

  assign window_start = syn_valid && syn_ready && syn_last;

  osd_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_start),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_number <= syn_window;
    window_status <= syn_status;
    reach_two     <= (reach == 2'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      syn_ready     <= 1'b0;
      grow_busy     <= 1'b0;
      grow_half     <= 1'b0;
    end else begin
      if (window_start) begin
        window_active <= 1'b1;
        syn_ready     <= 1'b0;
        grow_busy     <= 1'b1;
        grow_half     <= syn_window[0];
      end else if (window_end) begin
        window_active <= 1'b0;
        syn_ready     <= 1'b1;
        grow_busy     <= 1'b0;
      end else begin
        syn_ready <= !window_active;
      end
    end
  end

  // SYNDROME AND CLAIMS
  logic            lookup_valid;
  logic [9:0]      lookup_detector;
  logic            result_syndrome;
  logic            result_claim;
  logic            pair_issue;
  logic [9:0]      pair_request;
  logic            pair_syndrome;
  logic            pair_claim;
  logic            second_request;     // a second row to classify
  logic [4:0]      second_row;
  logic [9:0]      second_detector;
  logic            second_take;
  logic            second_valid;
  logic [4:0]      second_result_row;
  logic [4:0]      seed_pointer;
  logic            word_valid;
  logic [4:0]      word_number;
  logic [31:0]     word_syndrome;
  logic [31:0]     word_claim;
  logic            claim_write;
  logic            claim_write_value;
  logic [9:0]      claim_write_detector;

  osd_syndrome_register u_syndrome (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_valid      (syn_valid && syn_ready),
    .load_index      (syn_index),
    .load_data       (syn_data),
    .clear_claims    (window_start),
    .lookup_valid    (lookup_valid),
    .lookup_detector (lookup_detector),
    .result_syndrome (result_syndrome),
    .result_claim    (result_claim),
    .pair_valid      (pair_issue || second_take),
    .pair_detector   (second_take ? second_detector : pair_request),
    .pair_syndrome   (pair_syndrome),
    .pair_claim      (pair_claim),
    .word_index      (seed_pointer),
    .word_valid      (word_valid),
    .word_number     (word_number),
    .word_syndrome   (word_syndrome),
    .word_claim      (word_claim),
    .claim_valid     (claim_write),
    .claim_detector  (claim_write_detector),
    .claim_value     (claim_write_value)
  );

  // CLUSTER REGISTERS
  logic       cluster_start;
  logic       copy;
  logic       fast_close;
  logic [7:0] current_label;
  logic [7:0] current_window;
  logic       cluster_clock;
  logic       tentative;
  logic       cut_short;
  logic       touching;
  logic       touching_tentative;
  logic       probe_refused;
  logic       generation_refused;
  logic       fast;             // claims as found, taken back by a restart if the lists overflow
  logic       restart;
  logic       retract;
  logic       fast_failed;

  osd_clock_gate u_cluster_gate (
    .clk       (clk),
    .enable    (cluster_start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (cluster_clock)
  );

  always_ff @(posedge cluster_clock) begin
    if (!rst_n) begin
      current_label  <= 8'hff;
      current_window <= '0;
    end else begin
      current_label  <= current_label + 8'd1;
      current_window <= window_number;
    end
  end

  // SEED SEARCH
  // Claims only grow within a window, apart from a restart, so a word read before the last claim
  // was written can only show too many unclaimed detectors. An empty word stays empty and the
  // pointer may pass it at once, but a seed is taken only from a word read after every claim was
  // written.
  logic        seed_exhausted;
  logic [1:0]  seed_fresh;
  logic [9:0]  seed_detector;
  logic        claims_quiet;
  logic [31:0] seed_available;
  logic [4:0]  seed_bit;
  logic        seed_word;
  logic        seed_ready;
  logic        seed_held;      // a fresh seed found while the last cluster waited to close
  logic [1:0]  seed_live;      // the word was read after the claims of the window were cleared

  assign seed_available = word_syndrome & ~word_claim;
  assign seed_word      = window_active && !seed_exhausted && word_valid && seed_live[1] &&
                          (word_number == seed_pointer);
  assign seed_ready     = seed_word && seed_fresh[1] && (|seed_available);

  always_comb begin
    seed_bit = '0;
    for (int b = 31; b >= 0; b--)
      if (seed_available[b])
        seed_bit = 5'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_start) begin
      seed_exhausted <= 1'b0;
      seed_pointer   <= '0;
      seed_fresh     <= '0;
      seed_live      <= '0;
      seed_held      <= 1'b0;
    end else begin
      if (cluster_start)
        seed_held <= 1'b0;
      else if (seed_ready && ((phase == CLOSE) || fast_close))
        seed_held <= 1'b1;
      seed_live  <= restart ? 2'b00 : {seed_live[0], window_active};
      // A word read is fresh when no claim is waiting, since the read sees the bits a cycle later
      seed_fresh <= {seed_fresh[0], claims_quiet && !lookup_valid};
      // A restart takes back claims after the seed, so the search goes back to the seed's word
      // and drops the words read before.
      if (restart) begin
        seed_pointer   <= seed_detector[9:5];
        seed_exhausted <= 1'b0;
      end else if (seed_word && !(|seed_available)) begin
        seed_pointer <= seed_pointer + 5'd1;
        if (seed_pointer == 5'd31)
          seed_exhausted <= 1'b1;
      end
    end
  end

  // A read made in the last cycles before a cluster starts comes back after it, so the seed
  // is kept only from the idle and closing phases, and the cluster's own seed stays for a restart.
  always_ff @(posedge clk)
    if (seed_ready && ((phase == IDLE) || (phase == CLOSE) || fast_close) && !cluster_start)
      seed_detector <= {seed_pointer, seed_bit};

  // MEMBER LISTS
  logic             list_clear;
  logic             list_save;
  logic             list_restore;
  logic             column_clear;
  logic             column_save;
  logic             column_restore;
  logic             row_save;
  logic             row_restore;
  logic             layer_limit;
  logic             probe_phase;

  logic [5:0]       row_count;
  logic             row_overflow;
  logic             row_busy;
  logic             row_unsettled;
  logic             row_pending;
  logic             row_candidates;
  logic             row_foreign;
  logic             row_poisoned;
  logic [31:0]      row_claimed;
  logic [31:0][44:0] row_bitmaps;
  logic [1:0]       row_lookup_valid;
  logic [1:0][5:0]  row_lookup_column;
  logic [1:0][2:0][10:0] row_lookup_slots;
  logic             insert_valid;
  logic [9:0]       insert_detector;
  logic             classify_request;
  logic             classify_waiting;
  logic [4:0]       classify_row;
  logic [9:0]       classify_detector;
  logic             classify_take;
  logic             classify_valid;
  logic [4:0]       classify_result_row;
  logic             expand_request;
  logic [9:0]       expand_detector;
  logic             expand_claimed;
  logic             expand_probe;
  logic             probe_clear;
  logic             probe_found;       // the first search's probe reached a flipped unclaimed detector
  logic             expand_take;
  logic             claim_request;
  logic [9:0]       claim_detector;
  logic             claim_take;
  logic             promote;
  logic             compact;
  logic             compacting;
  logic [9:0]       check_detector;
  logic [9:0]       source_detector;
  logic [5:0]       enum_source;
  logic             check_hit;
  logic             check_claimed;
  logic [9:0]       pair_detector;
  logic             pair_hit;

  logic [5:0]       column_count;
  logic             column_overflow;
  logic             column_busy;
  logic             column_f2d_pending;
  logic [44:0]      layer_one;
  logic [44:0][11:0] column_faults;
  logic [44:0][7:0] column_reliabilities;
  logic             column_lookup_valid;
  logic [5:0]       column_lookup_lanes;
  logic [5:0][11:0] column_lookup_faults;
  logic             column_lookup_claimed;
  logic             column_claimed_valid;   // a claimed row's word at the head, which the probe never holds
  logic             column_lookup_probe;
  logic             column_probe_valid;
  logic [5:0]       column_probe_lanes;
  logic [5:0][11:0] column_probe_faults;
  logic [1:0]       f2d_request;
  logic [1:0][11:0] f2d_request_fault;
  logic [1:0][5:0]  f2d_request_column;
  logic [1:0]       f2d_grant;
  logic [1:0]       rel_request;
  logic [1:0][11:0] rel_request_fault;
  logic [1:0][5:0]  rel_request_column;
  logic             column_rel_pending;

  // D2F READ PIPELINE
  // The queue holds words read from the detector-to-fault table until their faults have been
  // looked up four at a time. A read is issued only with a free slot for its word.
  localparam int QUEUE = 2;

  logic        d2f_issue;
  logic [9:0]  d2f_issue_detector;
  logic        d2f_issue_claimed;
  logic        d2f_issue_probe;
  logic        d2f_issue_near;         // enumerator: the detector was reached from a source
  logic        d2f_word_stage;
  logic [1:0]  d2f_stage_bank;
  logic [2:0]  d2f_stage_tag;          // {near, claimed, probe}
  logic [9:0]  d2f_stage_from;
  logic [127:0] d2f_word;

  // The SRAM takes its enable and address in the cycle of the read choice, whose detectors all
  // come from registers or the allocation stage.
  always_comb begin
    d2f_read_enable = d2f_issue ? (4'b0001 << d2f_issue_detector[1:0]) : 4'b0000;
    for (int b = 0; b < 4; b++)
      d2f_read_address[b] = d2f_issue_detector[9:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      d2f_word_stage <= 1'b0;
    else
      d2f_word_stage <= d2f_issue;
  end

  always_ff @(posedge clk) begin
    d2f_stage_bank <= d2f_issue_detector[1:0];
    d2f_stage_tag  <= {d2f_issue_near, d2f_issue_claimed, d2f_issue_probe};
    d2f_stage_from <= d2f_issue_detector;
  end

  assign d2f_word = d2f_read_data[d2f_stage_bank];

  // Word queue, written from the SRAM output in the cycle after the read
  logic [QUEUE-1:0]              queue_valid;
  logic [QUEUE-1:0][119:0]       queue_faults;
  logic [QUEUE-1:0][3:0]         queue_count;
  logic [QUEUE-1:0]              queue_claimed;
  logic [QUEUE-1:0]              queue_probe;
  logic [QUEUE-1:0]              queue_near;
  logic [QUEUE-1:0][9:0]         queue_from;
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_tail;
  logic [1:0]                    queue_used;
  logic [1:0]                    chunk;
  logic                          queue_push;
  logic                          queue_pop;
  logic                          chunk_go;
  logic                          probe_hold;
  logic                          queue_credit;

  assign queue_push   = d2f_word_stage;
  assign queue_credit = (3'(queue_used) + 3'(d2f_word_stage)) <
                        (3'(QUEUE) + 3'(queue_pop));

  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    logic slot_clock;

    osd_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (queue_push && (queue_tail == 2'(q))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    logic [119:0] faults_value;
    logic [3:0]   count_value;
    logic         claimed_value;
    logic         probe_value;
    logic         near_value;
    logic [9:0]   from_value;

    always_ff @(posedge slot_clock) begin
      faults_value  <= d2f_word[119:0];
      count_value   <= d2f_word[123:120];
      claimed_value <= d2f_stage_tag[1];
      probe_value   <= d2f_stage_tag[0];
      near_value    <= d2f_stage_tag[2];
      from_value    <= d2f_stage_from;
    end

    assign queue_faults[q]  = faults_value;
    assign queue_count[q]   = count_value;
    assign queue_claimed[q] = claimed_value;
    assign queue_probe[q]   = probe_value;
    assign queue_near[q]    = near_value;
    assign queue_from[q]    = from_value;
  end

  logic [119:0] head_faults;
  logic [3:0]   head_count;
  logic         head_claimed;
  logic         head_probe;
  logic         head_near;
  logic [9:0]   head_from;
  logic         head_valid;
  logic         head_last;

  always_comb begin
    head_faults  = queue_faults[queue_head];
    head_count   = queue_count[queue_head];
    head_claimed = queue_claimed[queue_head];
    head_probe   = queue_probe[queue_head];
    head_near    = queue_near[queue_head];
    head_from    = queue_from[queue_head];
    head_valid   = queue_valid[queue_head];
    head_last    = (5'(chunk) * 5'd6 + 5'd6) >= 5'(head_count);
    chunk_go     = head_valid && !(head_probe && probe_hold);
    queue_pop    = chunk_go && head_last;
    column_lookup_valid   = chunk_go && (head_count != 4'd0);
    column_lookup_claimed = head_claimed;
    column_claimed_valid  = head_valid && head_claimed && !head_probe && (head_count != 4'd0);
    column_lookup_probe   = head_probe;
    for (int l = 0; l < 6; l++) begin
      column_lookup_lanes[l]  = (5'(chunk) * 5'd6 + 5'(l)) < 5'(head_count);
      column_lookup_faults[l] = '0;
      for (int c = 0; c < 2; c++)
        if (chunk == 2'(c) && (6 * c + l) < 10)
          column_lookup_faults[l] = head_faults[12 * (6 * c + l) +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || list_clear) begin
      queue_valid <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_used  <= '0;
      chunk       <= '0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= (queue_tail == 2'(QUEUE - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= (queue_head == 2'(QUEUE - 1)) ? 2'd0 : queue_head + 2'd1;
        chunk      <= '0;
      end else if (chunk_go) begin
        chunk <= chunk + 2'd1;
      end
      queue_used <= queue_used + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // F2D READ PIPELINE
  // Kinds: a column of the list, a fault of the probe, or a fault of the enumerator.
  localparam logic [1:0] F2D_COLUMN = 2'd0;
  localparam logic [1:0] F2D_PROBE  = 2'd1;
  localparam logic [1:0] F2D_ENUM   = 2'd2;

  logic [1:0]       f2d_issue;
  logic [1:0][11:0] f2d_issue_fault;
  logic [1:0][5:0]  f2d_issue_column;
  logic [1:0][1:0]  f2d_issue_kind;
  logic [1:0]       f2d_word_valid;
  logic [1:0][5:0]  f2d_word_column;
  logic [1:0][1:0]  f2d_word_kind;
  logic [1:0][9:0]  f2d_issue_from;
  logic [1:0]       f2d_issue_near;
  logic [1:0][9:0]  f2d_word_from;
  logic [1:0]       f2d_word_near;
  logic [1:0][32:0] f2d_slots;

  // The SRAM takes its enable and address in the cycle of the grant, and its word goes
  // straight to the row list and the check queue in the next cycle.
  assign f2d_read_enable = f2d_issue;

  always_comb
    for (int b = 0; b < 2; b++)
      f2d_read_address[b] = f2d_issue_fault[b][11:1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      f2d_word_valid <= '0;
    else
      f2d_word_valid <= f2d_issue;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      f2d_word_column[b] <= f2d_issue_column[b];
      f2d_word_kind[b]   <= f2d_issue_kind[b];
      f2d_word_from[b]   <= f2d_issue_from[b];
      f2d_word_near[b]   <= f2d_issue_near[b];
    end
  end

  always_comb
    for (int b = 0; b < 2; b++)
      f2d_slots[b] = f2d_read_data[b][32:0];

  // A column's word goes to the row list and a probe or enumerator word to the check queue.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      row_lookup_valid[b]  = f2d_word_valid[b] && (f2d_word_kind[b] == F2D_COLUMN);
      row_lookup_column[b] = f2d_word_column[b];
      row_lookup_slots[b]  = f2d_slots[b];
    end
  end

  // RELIABILITY READS
  // A column's reliability is read on its own bank once its entry is written, and the byte goes
  // from the SRAM output straight into the entry. The read enable is a register, since a
  // reliability write of the next window waits for it.
  logic [1:0]       rel_pending_read;
  logic [1:0][5:0]  rel_column;
  logic [1:0][3:0]  rel_byte;
  logic [1:0][5:0]  rel_pending_column;
  logic [1:0][3:0]  rel_pending_byte;
  logic [1:0][7:0]  rel_value;
  logic             rel_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_read_enable  <= '0;
      rel_pending_read <= '0;
    end else begin
      rel_read_enable  <= rel_request;
      rel_pending_read <= rel_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      rel_read_address[b] <= {current_window[0], rel_request_fault[b][11:5]};
      rel_column[b]       <= rel_request_column[b];
      rel_byte[b]         <= rel_request_fault[b][4:1];
    end
    rel_pending_column <= rel_column;
    rel_pending_byte   <= rel_byte;
  end

  always_comb
    for (int b = 0; b < 2; b++)
      rel_value[b] = rel_read_data[b][8 * rel_pending_byte[b] +: 8];

  assign rel_busy = (|rel_read_enable) || (|rel_pending_read) || column_rel_pending;

  // COLUMN LIST
  osd_column_list u_columns (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear              (list_clear || column_clear),
    .save               (column_save),
    .restore            (column_restore),
    .lookup_valid       (column_lookup_valid),
    .lookup_lanes       (column_lookup_lanes),
    .lookup_faults      (column_lookup_faults),
    .lookup_claimed     (column_lookup_claimed),
    .claimed_valid      (column_claimed_valid),
    .lookup_probe       (column_lookup_probe),
    .probe_valid        (column_probe_valid),
    .probe_lanes        (column_probe_lanes),
    .probe_faults       (column_probe_faults),
    .f2d_request        (f2d_request),
    .f2d_request_fault  (f2d_request_fault),
    .f2d_request_column (f2d_request_column),
    .f2d_grant          (f2d_grant),
    .rel_request        (rel_request),
    .rel_request_fault  (rel_request_fault),
    .rel_request_column (rel_request_column),
    .rel_write          (rel_pending_read),
    .rel_write_column   (rel_pending_column),
    .rel_write_value    (rel_value),
    .count              (column_count),
    .overflow           (column_overflow),
    .busy               (column_busy),
    .f2d_pending_any    (column_f2d_pending),
    .rel_pending_any    (column_rel_pending),
    .layer_one          (layer_one),
    .faults             (column_faults),
    .reliabilities      (column_reliabilities)
  );

  // ROW LIST
  osd_row_list u_rows (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .save                (row_save),
    .restore             (row_restore),
    .reach_two           (reach_two),
    .layer_limit         (layer_limit),
    .probe_phase         (probe_phase),
    .claim_found         (fast),
    .speculate           (fast),
    .probe_early         (fast),
    .probe_clear         (probe_clear),
    .seed_valid          (cluster_start || restart),
    .seed_expanded       (cluster_start),
    .seed_detector       (seed_detector),
    .lookup_valid        (row_lookup_valid),
    .lookup_column       (row_lookup_column),
    .lookup_slots        (row_lookup_slots),
    .insert_valid        (insert_valid),
    .insert_detector     (insert_detector),
    .insert_claimed      (1'b0),
    .read_row            (enum_source),
    .read_detector       (source_detector),
    .check_detector      (check_detector),
    .check_hit           (check_hit),
    .check_claimed       (check_claimed),
    .pair_detector       (pair_detector),
    .pair_hit            (pair_hit),
    .classify_request    (classify_request),
    .classify_waiting    (classify_waiting),
    .classify_row        (classify_row),
    .classify_detector   (classify_detector),
    .classify_take       (classify_take),
    .classify_valid      (classify_valid),
    .classify_result_row (classify_result_row),
    .classify_syndrome   (result_syndrome),
    .classify_claim      (result_claim),
    .second_request      (second_request),
    .second_row          (second_row),
    .second_detector     (second_detector),
    .second_take         (second_take),
    .second_valid        (second_valid),
    .second_result_row   (second_result_row),
    .second_syndrome     (pair_syndrome),
    .second_claim        (pair_claim),
    .expand_request      (expand_request),
    .expand_detector     (expand_detector),
    .expand_claimed      (expand_claimed),
    .expand_probe        (expand_probe),
    .expand_take         (expand_take),
    .claim_request       (claim_request),
    .claim_detector      (claim_detector),
    .claim_take          (claim_take),
    .retract             (retract),
    .promote             (promote),
    .compact             (compact),
    .compacting          (compacting),
    .layer_one           (layer_one),
    .count               (row_count),
    .overflow            (row_overflow),
    .busy                (row_busy),
    .unsettled           (row_unsettled),
    .pending             (row_pending),
    .candidates          (row_candidates),
    .foreign_found       (row_foreign),
    .poisoned            (row_poisoned),
    .claimed             (row_claimed),
    .bitmaps             (row_bitmaps)
  );

  // CLAIM WRITES
  // Claim bits are held while a probe generation is on trial. The row list tells the cluster's
  // own claims from earlier ones, so no detector label is kept.
  logic claim_pipe;

  assign claim_take = claim_request && !tentative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_write <= 1'b0;
      claim_pipe  <= 1'b0;
    end else begin
      claim_write <= claim_take;
      claim_pipe  <= claim_write;
    end
  end

  always_ff @(posedge clk) begin
    claim_write_detector <= claim_detector;
    claim_write_value    <= !retract;
  end

  assign claims_quiet = !claim_request && !claim_write && !claim_pipe;

  // PROBE AND ENUMERATION FAULTS
  // A word of the probe or the enumerator is looked up in the column list like any other, and
  // the faults outside it wait here, one chunk being read and one behind it. Reads are taken from
  // the oldest chunk, which is the lookup's own output when both are empty. A fault-to-detector
  // read is issued on each bank in a cycle without a column read of that bank, while the check
  // queue has room for its word.
  logic [5:0]       fault_lanes;
  logic [5:0][11:0] fault_values;
  logic [9:0]       fault_from;
  logic             fault_near;
  logic             next_valid;
  logic [5:0]       next_lanes;
  logic [5:0][11:0] next_values;
  logic [9:0]       next_from;
  logic             next_near;
  logic             chunk_flight;      // a probe chunk is in the column lookup
  logic [9:0]       chunk_from;
  logic             chunk_near;
  logic [1:0][2:0]  fault_pick;
  logic [1:0]       fault_ready;
  logic [5:0]       fault_left;
  logic [1:0]       fault_issue;
  logic [1:0][11:0] fault_next;
  logic [5:0]       current_lanes;     // the oldest chunk
  logic [5:0][11:0] current_values;
  logic [9:0]       current_from;
  logic             current_near;
  logic [2:0]       fault_reads;       // reads whose words have not reached the check queue
  logic [1:0]       engine_word;       // a probe or enumerator word arrives, one a bank
  logic             check_issue;
  localparam int CHECKS = 5;

  logic [2:0]       check_used;        // words in the check queue
  logic [9:0]       check_request;
  logic             enum_start;

  always_comb begin
    if (|fault_lanes) begin
      current_lanes  = fault_lanes;
      current_values = fault_values;
      current_from   = fault_from;
      current_near   = fault_near;
    end else if (next_valid) begin
      current_lanes  = next_lanes;
      current_values = next_values;
      current_from   = next_from;
      current_near   = next_near;
    end else begin
      current_lanes  = column_probe_valid ? column_probe_lanes : 6'b000000;
      current_values = column_probe_faults;
      current_from   = chunk_from;
      current_near   = chunk_near;
    end
    fault_left = current_lanes;
    for (int b = 0; b < 2; b++) begin
      fault_pick[b]  = '0;
      fault_ready[b] = 1'b0;
      for (int l = 5; l >= 0; l--) begin
        if (current_lanes[l] && ((^current_values[l]) == b[0])) begin
          fault_pick[b]  = 3'(l);
          fault_ready[b] = 1'b1;
        end
      end
      fault_next[b]  = current_values[fault_pick[b]];
    end
    fault_issue[0] = fault_ready[0] && !f2d_grant[0] && (4'(check_used) + 4'(fault_reads) < 4'(CHECKS));
    fault_issue[1] = fault_ready[1] && !f2d_grant[1] &&
                     (4'(check_used) + 4'(fault_reads) + 4'(fault_issue[0]) < 4'(CHECKS));
    for (int b = 0; b < 2; b++)
      if (fault_issue[b])
        fault_left[fault_pick[b]] = 1'b0;
  end

  assign probe_hold  = (2'(|fault_lanes) + 2'(next_valid) + 2'(chunk_flight)) > 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || list_clear) begin
      fault_lanes  <= '0;
      next_valid   <= 1'b0;
      chunk_flight <= 1'b0;
    end else begin
      chunk_flight <= column_lookup_valid && head_probe;
      fault_lanes <= fault_left;
      if (|fault_lanes) begin
        if (column_probe_valid)
          next_valid <= 1'b1;
      end else if (next_valid) begin
        next_valid <= column_probe_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk_from <= head_from;
    chunk_near <= head_near;
    if (!(|fault_lanes) && next_valid) begin
      fault_values <= next_values;
      fault_from   <= next_from;
      fault_near   <= next_near;
    end else if (!(|fault_lanes)) begin
      fault_values <= column_probe_faults;
      fault_from   <= chunk_from;
      fault_near   <= chunk_near;
    end
    if (column_probe_valid && ((|fault_lanes) || next_valid)) begin
      next_lanes  <= column_probe_lanes;
      next_values <= column_probe_faults;
      next_from   <= chunk_from;
      next_near   <= chunk_near;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || list_clear)
      fault_reads <= '0;
    else
      fault_reads <= fault_reads + 3'(fault_issue[0]) + 3'(fault_issue[1]) -
                     3'(engine_word[0]) - 3'(engine_word[1]);
  end

  // CHECK QUEUE
  // Words of detectors to check: every detector of a probe or enumerator fault but the one that
  // it was reached from. The check engine takes one detector a cycle from the head.
  logic [CHECKS-1:0][2:0][9:0] check_slots;
  logic [CHECKS-1:0][2:0]      check_lanes;
  logic [CHECKS-1:0]           check_grow;          // results may add a detector to expand
  logic [2:0]                  check_head;
  logic [2:0]                  check_tail;
  logic [1:0]                  check_push;
  logic [1:0][2:0]             check_push_lanes;
  logic [1:0][2:0][9:0]        check_push_slots;
  logic [1:0]                  check_push_grow;
  logic [2:0]                  check_head_lanes;
  logic [1:0]                  check_pick;
  logic                        check_pop;
  logic [2:0]                  check_second;
  logic [2:0]                  check_next;         // the word behind the head
  logic [2:0]                  head_rest;
  logic [2:0]                  behind_lanes;
  logic [1:0]                  pair_pick;
  logic                        pair_in_head;       // the pair's detector is another lane of the head
  logic                        pair_ready;
  logic                        pair_pop;           // the word behind the head empties as well
  logic                        expand_credit;      // the expand queue has room for a detector

  // RECENT CHECKS
  // A detector checked again within a phase or generation changes nothing, so a detector among
  // the last six checks is dropped, unless it would now be expanded and was not then.
  localparam int RECENT = 6;

  logic [RECENT-1:0]       recent_valid;
  logic [RECENT-1:0][9:0]  recent_detector;
  logic [RECENT-1:0]       recent_grow;
  logic                    recent_clear;

  assign recent_clear = list_clear || list_save || list_restore || promote || enum_start || probe_clear;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      engine_word[b]     = f2d_word_valid[b] && (f2d_word_kind[b] != F2D_COLUMN);
      check_push_grow[b] = (f2d_word_kind[b] == F2D_ENUM) && reach_two && !f2d_word_near[b];
      for (int k = 0; k < 3; k++) begin
        logic seen;
        seen = 1'b0;
        for (int e = 0; e < RECENT; e++)
          seen |= recent_valid[e] && (recent_detector[e] == f2d_slots[b][11 * k +: 10]) &&
                  (recent_grow[e] || !check_push_grow[b]);
        check_push_lanes[b][k] = engine_word[b] && f2d_slots[b][11 * k + 10] && !seen &&
                                 (f2d_slots[b][11 * k +: 10] != f2d_word_from[b]);
        check_push_slots[b][k] = f2d_slots[b][11 * k +: 10];
      end
      check_push[b] = |check_push_lanes[b];
    end

    check_head_lanes = check_lanes[check_head];
    check_pick = '0;
    for (int l = 2; l >= 0; l--)
      if (check_head_lanes[l])
        check_pick = 2'(l);
    check_second = (check_tail == 3'(CHECKS - 1)) ? 3'd0 : check_tail + 3'd1;
    check_next   = (check_head == 3'(CHECKS - 1)) ? 3'd0 : check_head + 3'd1;

    // The pair lane takes the next detector of the head, or else the first of the word behind it.
    head_rest    = check_head_lanes & ~(3'b001 << check_pick);
    behind_lanes = check_lanes[check_next];
    pair_in_head = |head_rest;
    pair_pick    = '0;
    for (int l = 2; l >= 0; l--)
      if (pair_in_head ? head_rest[l] : behind_lanes[l])
        pair_pick = 2'(l);
    pair_ready   = pair_in_head || ((check_used > 3'd1) && (|behind_lanes));
    pair_request = pair_in_head ? check_slots[check_head][pair_pick] : check_slots[check_next][pair_pick];

    check_pop = check_issue && (pair_issue && pair_in_head ? ((head_rest & ~(3'b001 << pair_pick)) == 3'b000) :
                                                             !pair_in_head);
    pair_pop  = pair_issue && !pair_in_head && ((behind_lanes & ~(3'b001 << pair_pick)) == 3'b000);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || list_clear) begin
      check_head <= '0;
      check_tail <= '0;
      check_used <= '0;
    end else begin
      unique case (check_push)
        2'b01, 2'b10: check_tail <= check_second;
        2'b11:        check_tail <= (check_second == 3'(CHECKS - 1)) ? 3'd0 : check_second + 3'd1;
        default: ;
      endcase
      if (pair_pop)
        check_head <= (check_next == 3'(CHECKS - 1)) ? 3'd0 : check_next + 3'd1;
      else if (check_pop)
        check_head <= check_next;
      check_used <= check_used + 3'(check_push[0]) + 3'(check_push[1]) - 3'(check_pop) - 3'(pair_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CHECKS; e++) begin
      if (check_push[0] && (check_tail == 3'(e))) begin
        check_slots[e] <= check_push_slots[0];
        check_lanes[e] <= check_push_lanes[0];
        check_grow[e]  <= check_push_grow[0];
      end else if (check_push[1] && ((check_push[0] ? check_second : check_tail) == 3'(e))) begin
        check_slots[e] <= check_push_slots[1];
        check_lanes[e] <= check_push_lanes[1];
        check_grow[e]  <= check_push_grow[1];
      end else if (check_issue && (check_head == 3'(e))) begin
        check_lanes[e][check_pick] <= 1'b0;
        if (pair_issue && pair_in_head)
          check_lanes[e][pair_pick] <= 1'b0;
      end else if (pair_issue && !pair_in_head && (check_next == 3'(e))) begin
        check_lanes[e][pair_pick] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || recent_clear) begin
      recent_valid <= '0;
    end else if (pair_issue) begin
      recent_valid    <= {recent_valid[RECENT-3:0], 2'b11};
      recent_detector <= {recent_detector[RECENT-3:0], check_request, pair_request};
      recent_grow     <= {recent_grow[RECENT-3:0], 2'b00};
    end else if (check_issue) begin
      recent_valid    <= {recent_valid[RECENT-2:0], 1'b1};
      recent_detector <= {recent_detector[RECENT-2:0], check_request};
      recent_grow     <= {recent_grow[RECENT-2:0], check_grow[check_head]};
    end
  end

  // CHECK ENGINE
  // One detector a cycle, looked up in the claim bits and the row list. A detector inserted in
  // the cycle of its own lookup is not in the list yet, so a later check of it compares with the
  // insert as well.
  // A source names at most 10 faults of 3 detectors, so the expand queue holds every detector
  // that one source can add, and a source is read only when the engine is empty. A smaller
  // queue could fill while the source's own checks wait for it, which would stop the engine.
  localparam int EXPANDS = 20;

  logic       check_stage;
  logic       check_result;
  logic       check_stage_grow;
  logic       check_result_grow;
  logic [9:0] check_result_detector;
  logic       check_result_hit;
  logic       check_result_claimed;
  logic       check_busy;
  logic       check_new;
  logic       check_foreign;
  logic       check_expand;
  logic       check_full;
  logic       check_bypass;
  logic       expand_push;
  logic       expand_pop;
  logic [EXPANDS-1:0][9:0] expand_detectors;
  logic [4:0] expand_head;
  logic [4:0] expand_tail;
  logic [4:0] expand_used;

  assign expand_credit = (expand_used + 5'(check_stage && check_stage_grow) +
                          5'(check_result && check_result_grow)) < 5'(EXPANDS);
  // The first search's classification goes ahead of its probe checks, which only look for a
  // probe generation and touching.
  assign check_issue   = (check_used != 3'd0) && (!check_grow[check_head] || expand_credit) &&
                         !(fast && classify_waiting);
  assign check_request = check_slots[check_head][check_pick];
  // The first search's probe checks two detectors a cycle, since it only looks for a flipped
  // unclaimed detector and for touching, and inserts nothing.
  assign pair_issue    = check_issue && fast && pair_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stage  <= 1'b0;
      check_result <= 1'b0;
    end else begin
      check_stage  <= check_issue;
      check_result <= check_stage;
    end
  end

  assign check_bypass = insert_valid && (check_result_detector == check_detector);

  always_ff @(posedge clk) begin
    if (check_issue) begin
      check_detector   <= check_request;
      check_stage_grow <= check_grow[check_head];
    end
    check_result_detector <= check_detector;
    check_result_grow     <= check_stage_grow;
    check_result_hit      <= check_hit || check_bypass;
    check_result_claimed  <= check_claimed;
  end

  // PAIR LANE
  logic pair_stage;
  logic pair_result;
  logic pair_result_hit;
  logic pair_new;
  logic pair_foreign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_stage  <= 1'b0;
      pair_result <= 1'b0;
    end else begin
      pair_stage  <= pair_issue;
      pair_result <= pair_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_issue)
      pair_detector <= pair_request;
    pair_result_hit <= pair_hit;
  end

  assign pair_new     = pair_result && !pair_result_hit && pair_syndrome && !pair_claim;
  assign pair_foreign = pair_result && !pair_result_hit && pair_claim;

  assign check_busy    = check_stage || check_result || pair_stage || pair_result;
  assign check_new     = check_result && !check_result_hit && result_syndrome && !result_claim;
  assign check_foreign = check_result && !check_result_hit && result_claim;
  assign check_full    = (row_count == 6'd32);
  assign check_expand  = reach_two && !(check_result_hit && check_result_claimed) &&
                         !(!check_result_hit && result_claim);
  assign insert_valid    = check_new && !check_full && !fast;
  assign insert_detector = check_result_detector;

  // ENUMERATOR
  // Claims after the lists overflow: the sources of a generation and, at R = 2, every detector
  // within one fault layer of a source are expanded with no list of their own, so a detector can
  // be checked more than once. Detectors reached from a source wait in the expand queue.
  logic       engine_work;       // any read, word or check of the engine in flight
  logic       engine_busy;
  logic       enum_sourcing;
  logic       enum_source_ready;
  logic       enum_source_take;
  logic [5:0] generation_start;
  logic [5:0] generation_end;

  assign expand_push       = check_result && check_result_grow && check_expand;
  assign enum_source_ready = enum_sourcing && (enum_source < generation_end) && !engine_work;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enum_sourcing <= 1'b0;
    end else if (enum_start) begin
      enum_sourcing <= 1'b1;
      enum_source   <= generation_start;
    end else if (enum_sourcing) begin
      if (enum_source_take)
        enum_source <= enum_source + 6'd1;
      if (!(enum_source < generation_end))
        enum_sourcing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || list_clear) begin
      expand_head <= '0;
      expand_tail <= '0;
      expand_used <= '0;
    end else begin
      if (expand_push)
        expand_tail <= (expand_tail == 5'(EXPANDS - 1)) ? 5'd0 : expand_tail + 5'd1;
      if (expand_pop)
        expand_head <= (expand_head == 5'(EXPANDS - 1)) ? 5'd0 : expand_head + 5'd1;
      expand_used <= expand_used + 5'(expand_push) - 5'(expand_pop);
    end
  end

  always_ff @(posedge clk)
    if (expand_push)
      expand_detectors[expand_tail] <= check_result_detector;

  // A probe word waits at the queue's head until the engine has room, and the engine reads
  // only in cycles without a column read, so a probe expansion waits while columns are read
  // and probe work is queued, to keep the search's own words moving.
  logic probe_backlog;

  assign probe_backlog = column_f2d_pending &&
                         ((d2f_word_stage && d2f_stage_tag[0]) || (|(queue_valid & queue_probe)));

  // TABLE READ CHOICE
  // The enumerator, the probe and the lists never read in the same phase.
  logic search_phase;
  logic enumerate_phase;

  // The detector is chosen by registers alone, off the queue's credit, since it drives the
  // SRAM address in the same cycle.
  always_comb begin
    d2f_issue          = 1'b0;
    if (cluster_start)
      d2f_issue_detector = seed_detector;
    else if (enumerate_phase)
      d2f_issue_detector = (expand_used != 5'd0) ? expand_detectors[expand_head] : source_detector;
    else
      d2f_issue_detector = expand_detector;
    d2f_issue_claimed  = expand_claimed;
    d2f_issue_probe    = expand_probe;
    d2f_issue_near     = 1'b0;
    expand_take        = 1'b0;
    expand_pop         = 1'b0;
    enum_source_take   = 1'b0;
    if (enumerate_phase) begin
      d2f_issue          = queue_credit && ((expand_used != 5'd0) || enum_source_ready);
      d2f_issue_claimed  = 1'b0;
      d2f_issue_probe    = 1'b1;
      d2f_issue_near     = (expand_used != 5'd0);
      expand_pop         = d2f_issue && (expand_used != 5'd0);
      enum_source_take   = d2f_issue && (expand_used == 5'd0);
    end else if (search_phase && expand_request && queue_credit && !(expand_probe && probe_backlog)) begin
      d2f_issue   = 1'b1;
      expand_take = 1'b1;
    end else if (cluster_start) begin
      // The seed's word is read as its cluster starts.
      d2f_issue          = 1'b1;
      d2f_issue_claimed  = 1'b1;
      d2f_issue_probe    = 1'b0;
    end

    for (int b = 0; b < 2; b++) begin
      f2d_grant[b]        = search_phase && !probe_phase && f2d_request[b];
      f2d_issue[b]        = f2d_grant[b];
      f2d_issue_fault[b]  = f2d_request_fault[b];
      f2d_issue_column[b] = f2d_request_column[b];
      f2d_issue_kind[b]   = F2D_COLUMN;
      f2d_issue_from[b]   = current_from;
      f2d_issue_near[b]   = current_near;
      if (fault_issue[b]) begin
        f2d_issue[b]        = 1'b1;
        f2d_issue_fault[b]  = fault_next[b];
        f2d_issue_kind[b]   = enumerate_phase ? F2D_ENUM : F2D_PROBE;
      end
    end
  end

  // CLAIM BIT LOOKUPS
  // The check engine goes first, then the classification, and the seed search reads a word in a
  // cycle without either.
  logic [1:0] lookup_tag;        // {classification, check}
  logic [1:0] result_tag;
  logic [4:0] lookup_row;
  logic [4:0] result_row;

  always_comb begin
    lookup_valid    = check_issue || classify_request;
    lookup_detector = check_issue ? check_request : classify_detector;
    classify_take   = classify_request && !check_issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_tag <= '0;
      result_tag <= '0;
    end else begin
      lookup_tag <= {classify_take, check_issue};
      result_tag <= lookup_tag;
    end
  end

  always_ff @(posedge clk) begin
    lookup_row <= classify_row;
    result_row <= lookup_row;
  end

  assign classify_valid      = result_tag[1];
  assign classify_result_row = result_row;

  // The second lookup port classifies a second row beside the first, and otherwise takes the
  // probe's pair of checks.
  logic       second_stage;
  logic       second_result;
  logic [4:0] second_stage_row;

  assign second_take = classify_take && second_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_stage  <= 1'b0;
      second_result <= 1'b0;
    end else begin
      second_stage  <= second_take;
      second_result <= second_stage;
    end
  end

  always_ff @(posedge clk) begin
    second_stage_row  <= second_row;
    second_result_row <= second_stage_row;
  end

  assign second_valid = second_result;

  // PHASE CONTROL
  logic lists_busy;
  logic quiet;
  logic settled;

  assign engine_work = d2f_word_stage || (|queue_valid) ||
                       column_busy || (|f2d_word_valid) ||
                       (|fault_lanes) || next_valid || chunk_flight || (fault_reads != 3'd0) ||
                       (check_used != 3'd0) || check_busy ||
                       (expand_used != 5'd0);
  assign engine_busy = d2f_issue || engine_work;
  assign lists_busy  = engine_busy || column_f2d_pending || column_rel_pending || row_busy || row_unsettled || row_pending ||
                       expand_request || (|lookup_tag) || (|result_tag) || second_stage || second_result;

  // A phase ends after a quiet cycle, taken from a register to keep its decisions off the row
  // list's choices. The row list counts a row that becomes expandable a cycle later as busy.
  // Every step that starts a phase clears it.
  always_ff @(posedge clk) begin
    if (!rst_n || cluster_start || restart || promote || list_save || list_restore || list_clear)
      quiet <= 1'b0;
    else
      quiet <= !lists_busy;
  end

  assign settled = quiet && !restart && !retract;

  logic drained;

  // A grown cluster counts at once and waits in the lists for the dispatch buffer, so the
  // window can end while the partitions hold every earlier cluster.
  logic grown;
  logic cluster_done;
  logic closing;

  // A first search that settles with its probe complete closes in the same cycle.
  assign drained      = claims_quiet && !rel_busy;
  assign fast_close   = (phase == SEARCH) && settled && !fast_failed && !row_overflow && !column_overflow &&
                        !row_candidates && fast && !probe_found;
  assign closing      = (phase == CLOSE) || fast_close;
  assign cluster_done = closing && !grown && drained;
  assign copy         = closing && (grown || drained) && !cluster_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || cluster_start)
      grown <= 1'b0;
    else if (cluster_done)
      grown <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_start)
      cluster_start <= 1'b0;
    else
      cluster_start <= !cluster_start && ((phase == IDLE) || copy) && (seed_ready || seed_held);
  end

  logic enum_launch;
  logic enum_idle;

  assign enum_start = enum_launch;
  // With no source left and the engine empty the enumerator issues no read, so the issue itself
  // is left out of the test, off the path from the expansion choice.
  assign enum_idle  = !enum_launch && !enum_sourcing && !engine_work;

  always_comb begin
    list_clear     = cluster_start || restart;
    column_clear   = 1'b0;
    row_save       = 1'b0;
    row_restore    = 1'b0;
    column_save    = 1'b0;
    column_restore = 1'b0;
    promote        = 1'b0;
    compact        = 1'b0;
    probe_clear    = 1'b0;
    unique case (phase)
      SEARCH: begin
        if (settled && !fast_failed) begin
          if (row_overflow || column_overflow) begin
            row_restore    = tentative;
            column_restore = tentative;
          end else if (row_candidates) begin
            promote = 1'b1;
          end else if (!fast || probe_found) begin
            row_save    = 1'b1;
            column_save = 1'b1;
            probe_clear = fast;
          end
        end
      end
      PROBE: begin
        if (settled) begin
          if (probe_refused)
            row_restore = 1'b1;
          else if (row_candidates)
            promote = 1'b1;
        end
      end
      DRAIN: compact = drained;
      COMPACT: begin
        if (!compacting) begin
          row_save     = 1'b1;
          column_clear = 1'b1;
        end
      end
      ENUMERATE: begin
        if (enum_idle) begin
          if (generation_refused)
            row_restore = 1'b1;
          else if (row_count > generation_end)
            promote = 1'b1;
          row_save = !generation_refused;
        end
      end
      BUILD: begin
        if (settled && (row_overflow || column_overflow)) begin
          row_restore  = 1'b1;
          column_clear = 1'b1;
        end
      end
      default: ;
    endcase
    list_save    = row_save || column_save;
    list_restore = row_restore || column_restore;
  end

  phase_t phase_next;

  always_comb begin
    phase_next = phase;
    if (cluster_start) begin
      phase_next = SEARCH;
    end else begin
      unique case (phase)
        IDLE: ;
        SEARCH: begin
          if (settled && !fast_failed) begin
            if (row_overflow || column_overflow)
              phase_next = tentative ? CLOSE : DRAIN;
            else if (!row_candidates)
              phase_next = (fast && !probe_found) ? (copy ? IDLE : CLOSE) : PROBE;
          end
        end
        PROBE: begin
          if (settled) begin
            if (probe_refused || !row_candidates)
              phase_next = CLOSE;
            else
              phase_next = SEARCH;
          end
        end
        DRAIN: if (drained) phase_next = COMPACT;
        COMPACT: if (!compacting) phase_next = ENUMERATE;
        ENUMERATE: begin
          if (enum_idle && (generation_refused || !(row_count > generation_end)))
            phase_next = reach_two ? BUILD : CLOSE;
        end
        BUILD: if (settled) phase_next = CLOSE;
        CLOSE: if (copy) phase_next = IDLE;
        default: phase_next = IDLE;
      endcase
    end
  end

  // The phase's decodes that steer the lists are registers of their own, off the phase decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= IDLE;
      search_phase    <= 1'b0;
      probe_phase     <= 1'b0;
      enumerate_phase <= 1'b0;
      layer_limit  <= 1'b0;
    end else begin
      phase        <= phase_next;
      search_phase <= (phase_next == SEARCH) || (phase_next == BUILD) || (phase_next == PROBE);
      probe_phase     <= (phase_next == PROBE);
      enumerate_phase <= (phase_next == ENUMERATE);
      layer_limit  <= (phase_next == BUILD);
    end
  end

  // GENERATIONS OF THE ENUMERATION
  always_ff @(posedge clk) begin
    if (!rst_n)
      enum_launch <= 1'b0;
    else
      enum_launch <= ((phase == COMPACT) && !compacting) || ((phase == ENUMERATE) && promote);
  end

  always_ff @(posedge clk) begin
    if ((phase == COMPACT) && !compacting) begin
      generation_start <= '0;
      generation_end   <= row_count;
    end else if ((phase == ENUMERATE) && promote) begin
      generation_start <= generation_end;
      generation_end   <= row_count;
    end
  end

  // FIRST SEARCH
  // The first search claims every candidate when it is classified and expands rows before they
  // are classified. Without an overflow or a foreign row that was expanded, its claims are the
  // whole generations of the rule. Otherwise the cluster starts again from its seed by generations.
  assign fast_failed = fast && (row_overflow || column_overflow || row_poisoned);

  // The first search writes its claim bits as it claims, and a failed search takes every one
  // back before the restart, whose lookups must not see them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast    <= 1'b0;
      restart <= 1'b0;
      retract <= 1'b0;
    end else begin
      restart <= retract && claims_quiet && !restart;
      if ((phase == SEARCH) && settled && fast_failed)
        retract <= 1'b1;
      else if (restart)
        retract <= 1'b0;
      if (cluster_start)
        fast <= 1'b1;
      else if ((phase == SEARCH) && settled)
        fast <= 1'b0;
    end
  end

  // CLUSTER FLAGS
  logic commit;

  // The first search probes beside its own growth, and only a flipped unclaimed detector that
  // this probe reaches sends the cluster through the probe phase, which checks it again with
  // the lists complete.
  always_ff @(posedge clk) begin
    if (!rst_n || cluster_start || restart)
      probe_found <= 1'b0;
    else if (fast && (check_new || pair_new))
      probe_found <= 1'b1;
  end

  assign commit = (phase == SEARCH) && settled && tentative && !(row_overflow || column_overflow);

  always_ff @(posedge clk) begin
    if (!rst_n || cluster_start || restart) begin
      tentative          <= 1'b0;
      cut_short          <= 1'b0;
      touching           <= 1'b0;
      touching_tentative <= 1'b0;
      probe_refused      <= 1'b0;
      generation_refused <= 1'b0;
    end else begin
      if ((phase == PROBE) && settled && !probe_refused && row_candidates)
        tentative <= 1'b1;
      else if (commit || row_restore)
        tentative <= 1'b0;

      if (commit || row_restore)
        touching_tentative <= 1'b0;
      else if (row_foreign && tentative)
        touching_tentative <= 1'b1;

      if ((row_foreign && !tentative) || check_foreign || pair_foreign || (commit && touching_tentative))
        touching <= 1'b1;

      if ((phase == PROBE) && check_new && check_full)
        probe_refused <= 1'b1;
      if ((phase == ENUMERATE) && check_new && check_full)
        generation_refused <= 1'b1;
      if (phase == DRAIN)
        cut_short <= 1'b1;
    end
  end

  // WINDOW COUNTS
  logic [10:0] count_valid;
  logic [10:0] count_cut;
  logic [10:0] count_touching;
  logic        count_clock;

  osd_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (window_start || cluster_done),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (window_start) begin
      count_valid    <= '0;
      count_cut      <= '0;
      count_touching <= '0;
    end else begin
      count_valid    <= count_valid + 11'd1;
      count_cut      <= count_cut + 11'(cut_short);
      count_touching <= count_touching + 11'(touching);
    end
  end

  assign window_end = window_active && seed_exhausted && !cluster_start &&
                      ((phase == IDLE) || ((phase == CLOSE) && grown));

  logic done_clock;

  osd_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (window_end),
    .scan_en   (scan_en),
    .gated_clk (done_clock)
  );

  always_ff @(posedge done_clock) begin
    window_done_number    <= window_number;
    window_done_valid     <= count_valid;
    window_done_oversized <= count_cut;
    window_done_touching  <= count_touching;
    window_done_status    <= window_status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_done <= 1'b0;
    else
      window_done <= window_end;
  end

  // DISPATCH BUFFER
  // The buffer stores a cycle after the copy, so its clock gates take a register as their enable.
  // The lists hold the cluster until the next cluster starts at the end of that cycle at the
  // earliest.
  logic copy_store;

  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_store <= 1'b0;
    else
      copy_store <= copy;
  end

  osd_cluster_buffer u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .copy               (copy_store),
    .copy_rows          (row_count),
    .copy_own           (row_claimed),
    .copy_bitmaps       (row_bitmaps),
    .copy_columns       (column_count),
    .copy_faults        (column_faults),
    .copy_reliabilities (column_reliabilities),
    .copy_label         (current_label),
    .copy_window        (current_window),
    .release_buffer     (cluster_release),
    .cluster_valid      (cluster_valid),
    .cluster_label      (cluster_label),
    .cluster_window     (cluster_window),
    .cluster_beats      (cluster_beats),
    .read_enable        (cluster_read_enable),
    .read_index         (cluster_read_index),
    .read_data          (cluster_read_data)
  );

endmodule
