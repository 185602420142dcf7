// Cluster grower with the union-find arbiter: claims, detector labels and the two cluster buffers.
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

  // State port operations
  localparam logic [1:0] CLAIM   = 2'd0;
  localparam logic [1:0] CHECK   = 2'd1;
  localparam logic [1:0] PENDING = 2'd2;
  localparam logic [1:0] DONE    = 2'd3;

  // Phases of the growing cluster
  typedef enum logic [3:0] {
    IDLE,
    GROW,
    FULL,
    DRAIN,
    MARK,
    MARK_WAIT,
    SCAN_READ,
    SCAN_EVALUATE,
    EXPAND_READ,
    EXPAND_WAIT,
    FAULTS,
    QUEUE,
    FINISH
  } phase_t;

  phase_t phase;
  logic   queue_phase;

  assign queue_phase = (phase == SCAN_READ) || (phase == SCAN_EVALUATE) || (phase == EXPAND_READ) ||
                       (phase == EXPAND_WAIT) || (phase == FAULTS) || (phase == QUEUE) ||
                       (phase == FINISH);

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
  logic        port_valid;
  logic [1:0]  port_operation;
  logic [9:0]  port_detector;
  logic [5:0]  port_tag;
  logic        result_valid;
  logic [1:0]  result_operation;
  logic [9:0]  result_detector;
  logic        result_flag;
  logic        result_syndrome;
  logic        result_claim;
  logic        port_busy;
  logic [4:0]  word_index;
  logic [31:0] word_syndrome;
  logic [31:0] word_claim;
  logic        read_valid;
  logic [5:0]  read_tag;
  logic        read_syndrome;
  logic        read_claim;

  osd_syndrome_register u_syndrome (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load_valid       (syn_valid && syn_ready),
    .load_index       (syn_index),
    .load_data        (syn_data),
    .clear_claims     (window_start),
    .port_valid       (port_valid),
    .port_operation   (port_operation),
    .port_detector    (port_detector),
    .port_tag         (port_tag),
    .result_valid     (result_valid),
    .result_operation (result_operation),
    .result_detector  (result_detector),
    .result_flag      (result_flag),
    .result_syndrome  (result_syndrome),
    .result_claim     (result_claim),
    .busy             (port_busy),
    .read_valid       (read_valid),
    .read_tag         (read_tag),
    .read_syndrome    (read_syndrome),
    .read_claim       (read_claim),
    .word_index       (word_index),
    .word_syndrome    (word_syndrome),
    .word_claim       (word_claim)
  );

  // SEED SEARCH
  // Claims only grow within a window, so a word with no unclaimed flipped detector stays so and
  // the search pointer only moves forward. The word at the pointer is read again every cycle, so
  // a candidate that the growing cluster claims drops out before it can seed a cluster.
  logic        seed_exhausted;
  logic [4:0]  seed_pointer;
  logic        seed_probe;
  logic [31:0] seed_available;
  logic        seed_ready;
  logic [4:0]  seed_bit;
  logic [9:0]  seed_detector;
  logic        seed_empty;

  assign seed_available = word_syndrome & ~word_claim;
  assign seed_ready     = seed_probe && (|seed_available);
  assign seed_empty     = seed_probe && !(|seed_available);
  assign seed_detector  = {seed_pointer, seed_bit};

  always_comb begin
    seed_bit = '0;
    for (int b = 31; b >= 0; b--)
      if (seed_available[b])
        seed_bit = 5'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_exhausted <= 1'b0;
      seed_pointer   <= '0;
      seed_probe     <= 1'b0;
    end else if (window_start) begin
      seed_exhausted <= 1'b0;
      seed_pointer   <= '0;
      seed_probe     <= 1'b0;
    end else begin
      seed_probe <= window_active && !seed_exhausted && !queue_phase && !seed_empty;
      if (seed_empty) begin
        seed_pointer <= seed_pointer + 5'd1;
        if (seed_pointer == 5'd31)
          seed_exhausted <= 1'b1;
      end
    end
  end

  // CLUSTER REGISTERS
  logic [7:0] current_label;
  logic [7:0] current_window;
  logic       touching;
  logic       label_differs;
  logic       touching_now;
  logic       cluster_clock;

  logic cluster_start;
  logic copy;

  logic label_sweep;
  logic label_sweeping;
  logic sweep_due;

  assign cluster_start = ((phase == IDLE) || copy) && window_active && seed_ready && !sweep_due && !label_sweeping;
  assign touching_now  = touching || label_differs;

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

  always_ff @(posedge clk) begin
    if (!rst_n || cluster_start)
      touching <= 1'b0;
    else if (label_differs)
      touching <= 1'b1;
  end

  // MEMBER LISTS
  logic                   list_clear;
  logic [5:0]             row_count;
  logic                   row_overflow;
  logic                   row_busy;
  logic                   row_unsettled;
  logic [31:0]            row_own;
  logic [31:0][44:0]      row_bitmaps;
  logic [31:0][9:0]       row_detectors;
  logic                   classify_request;
  logic [4:0]             classify_request_row;
  logic [9:0]             classify_request_detector;
  logic                   classify_take;
  logic                   expand_request;
  logic [9:0]             expand_request_detector;
  logic                   expand_request_own;
  logic                   expand_take;
  logic                   label_request;
  logic [9:0]             label_request_detector;
  logic                   label_request_write;
  logic                   label_take;
  logic                   insert_valid;
  logic [9:0]             insert_detector;

  logic [5:0]             column_count;
  logic                   column_overflow;
  logic                   column_allocating;
  logic                   column_pending;
  logic [44:0][11:0]      column_faults;
  logic [44:0][7:0]       column_reliabilities;
  logic [1:0]             f2d_request;
  logic [1:0][11:0]       f2d_request_fault;
  logic [1:0][5:0]        f2d_request_column;
  logic [1:0]             f2d_request_near;
  logic [1:0]             f2d_grant;
  logic [1:0]             rel_request;
  logic [1:0][11:0]       rel_request_fault;
  logic [1:0][5:0]        rel_request_column;
  logic [1:0]             rel_grant;

  // D2F READ PIPELINE
  logic       expand_issue;
  logic [9:0] expand_detector;
  logic       d2f_pending;
  logic       expand_near;
  logic       d2f_near;
  logic       d2f_pending_near;
  logic       d2f_word_near;
  logic       d2f_word_valid;
  logic [9:0][11:0] d2f_faults;
  logic [3:0] d2f_count;
  logic       d2f_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2f_read_enable <= '0;
      d2f_pending     <= 1'b0;
      d2f_word_valid  <= 1'b0;
    end else begin
      d2f_read_enable <= expand_issue ? (4'b0001 << expand_detector[1:0]) : 4'b0000;
      d2f_pending     <= |d2f_read_enable;
      d2f_word_valid  <= d2f_pending;
    end
  end

  // Every bank gets the same word address, only the enable names the bank.
  logic [1:0] d2f_bank;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      d2f_read_address[b] <= expand_detector[9:2];
    d2f_bank <= {d2f_read_enable[3] | d2f_read_enable[2], d2f_read_enable[3] | d2f_read_enable[1]};
    d2f_near         <= expand_near;
    d2f_pending_near <= d2f_near;
    d2f_word_near    <= d2f_pending_near;
  end

  osd_clock_gate u_d2f_gate (
    .clk       (clk),
    .enable    (d2f_pending),
    .scan_en   (scan_en),
    .gated_clk (d2f_clock)
  );

  always_ff @(posedge d2f_clock) begin
    d2f_faults <= d2f_read_data[d2f_bank][119:0];
    d2f_count  <= d2f_read_data[d2f_bank][123:120];
  end

  // F2D READ PIPELINE
  logic [1:0]       f2d_issue;
  logic [1:0][11:0] f2d_issue_fault;
  logic [1:0][5:0]  f2d_issue_column;
  logic [1:0]       f2d_issue_near;
  logic [1:0]       f2d_near;
  logic [1:0]       f2d_pending_near;
  logic [1:0]       f2d_word_near;
  logic [1:0][5:0]  f2d_column;
  logic [1:0]       f2d_pending_read;
  logic [1:0][5:0]  f2d_pending_column;
  logic [1:0]       f2d_word_valid;
  logic [1:0][5:0]  f2d_word_column;
  logic [1:0][2:0][10:0] f2d_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2d_read_enable  <= '0;
      f2d_pending_read <= '0;
      f2d_word_valid   <= '0;
    end else begin
      f2d_read_enable  <= f2d_issue;
      f2d_pending_read <= f2d_read_enable;
      f2d_word_valid   <= f2d_pending_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      f2d_read_address[b] <= f2d_issue_fault[b][11:1];
      f2d_column[b]       <= f2d_issue_column[b];
    end
    f2d_pending_column <= f2d_column;
    f2d_word_column    <= f2d_pending_column;
    f2d_near           <= f2d_issue_near;
    f2d_pending_near   <= f2d_near;
    f2d_word_near      <= f2d_pending_near;
  end

  for (genvar b = 0; b < 2; b++) begin : g_f2d_word
    logic word_clock;
    logic [32:0] word_value;

    osd_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (f2d_pending_read[b]),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock)
      word_value <= f2d_read_data[b][32:0];

    assign f2d_slots[b] = word_value;
  end

  // RELIABILITY READ PIPELINE
  logic [1:0]      rel_pending_read;
  logic [1:0][5:0] rel_column;
  logic [1:0][3:0] rel_byte;
  logic [1:0][5:0] rel_pending_column;
  logic [1:0][3:0] rel_pending_byte;
  logic [1:0]      rel_word_valid;
  logic [1:0][5:0] rel_word_column;
  logic [1:0][1:0] rel_word_byte;
  logic [1:0][31:0] rel_quarter;
  logic [1:0][7:0] rel_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_read_enable  <= '0;
      rel_pending_read <= '0;
      rel_word_valid   <= '0;
    end else begin
      rel_read_enable  <= rel_grant;
      rel_pending_read <= rel_read_enable;
      rel_word_valid   <= rel_pending_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      rel_read_address[b]   <= {current_window[0], rel_request_fault[b][11:5]};
      rel_column[b]         <= rel_request_column[b];
      rel_byte[b]           <= rel_request_fault[b][4:1];
      rel_word_byte[b]      <= rel_pending_byte[b][1:0];
    end
    rel_pending_column <= rel_column;
    rel_pending_byte   <= rel_byte;
    rel_word_column    <= rel_pending_column;
  end

  for (genvar b = 0; b < 2; b++) begin : g_rel_word
    logic quarter_clock;
    logic [31:0] quarter_value;

    osd_clock_gate u_quarter_gate (
      .clk       (clk),
      .enable    (rel_pending_read[b]),
      .scan_en   (scan_en),
      .gated_clk (quarter_clock)
    );

    always_ff @(posedge quarter_clock)
      quarter_value <= rel_read_data[b][32 * rel_pending_byte[b][3:2] +: 32];

    assign rel_quarter[b] = quarter_value;
    assign rel_value[b]   = rel_quarter[b][8 * rel_word_byte[b] +: 8];
  end

  // COLUMN LIST
  osd_column_list u_columns (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear              (list_clear),
    .lookup_valid       (d2f_word_valid && !queue_phase),
    .lookup_faults      (d2f_faults),
    .lookup_count       (d2f_count),
    .lookup_near        (d2f_word_near),
    .f2d_request        (f2d_request),
    .f2d_request_fault  (f2d_request_fault),
    .f2d_request_column (f2d_request_column),
    .f2d_request_near   (f2d_request_near),
    .f2d_grant          (f2d_grant),
    .rel_request        (rel_request),
    .rel_request_fault  (rel_request_fault),
    .rel_request_column (rel_request_column),
    .rel_grant          (rel_grant),
    .rel_write          (rel_word_valid),
    .rel_write_column   (rel_word_column),
    .rel_write_value    (rel_value),
    .count              (column_count),
    .overflow           (column_overflow),
    .allocating         (column_allocating),
    .pending            (column_pending),
    .faults             (column_faults),
    .reliabilities      (column_reliabilities)
  );

  // ROW LIST
  osd_row_list u_rows (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .clear                     (list_clear),
    .reach_two                 (reach_two),
    .queue_mode                (queue_phase),
    .seed_valid                (cluster_start),
    .seed_detector             (seed_detector),
    .lookup_valid              (f2d_word_valid),
    .lookup_column             (f2d_word_column),
    .lookup_slots              (f2d_slots),
    .lookup_near               (f2d_word_near),
    .insert_valid              (insert_valid),
    .insert_detector           (insert_detector),
    .classify_request          (classify_request),
    .classify_request_row      (classify_request_row),
    .classify_request_detector (classify_request_detector),
    .classify_take             (classify_take),
    .classify_valid            (read_valid && !read_tag[5]),
    .classify_row              (read_tag[4:0]),
    .classify_own              (read_syndrome && !read_claim),
    .classify_foreign          (read_claim),
    .expand_request            (expand_request),
    .expand_request_detector   (expand_request_detector),
    .expand_request_own        (expand_request_own),
    .expand_take               (expand_take),
    .label_request             (label_request),
    .label_request_detector    (label_request_detector),
    .label_request_write       (label_request_write),
    .label_take                (label_take),
    .count                     (row_count),
    .overflow                  (row_overflow),
    .busy                      (row_busy),
    .unsettled                 (row_unsettled),
    .own                       (row_own),
    .bitmaps                   (row_bitmaps),
    .detectors                 (row_detectors)
  );

  // LABELS
  logic       label_valid;
  logic       label_ready;
  logic       label_write;
  logic [9:0] label_detector;
  logic       label_idle;

  osd_label_unit u_labels (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request_valid    (label_valid),
    .request_ready    (label_ready),
    .request_write    (label_write),
    .request_detector (label_detector),
    .request_label    (current_label),
    .sweep            (label_sweep),
    .sweeping         (label_sweeping),
    .differs          (label_differs),
    .idle             (label_idle)
  );

  // LABEL SWEEP
  // Labels have 8 bits and a window can hold 1,024 clusters, so a stored label
  // could equal the growing cluster's label 256 clusters later. Every 255
  // clusters of a window the label SRAM is therefore filled with the label of
  // the cluster that has just closed, which differs from the next 255 labels.
  logic [7:0] sweep_count;

  assign label_sweep = sweep_due && label_idle && window_active && seed_ready &&
                       ((phase == IDLE) || (phase == FULL));

  always_ff @(posedge clk) begin
    if (!rst_n || window_start) begin
      sweep_count <= '0;
      sweep_due   <= 1'b0;
    end else if (cluster_start) begin
      sweep_count <= sweep_count + 8'd1;
      sweep_due   <= (sweep_count == 8'd254);
    end else if (label_sweep) begin
      sweep_count <= '0;
      sweep_due   <= 1'b0;
    end
  end

  // OVERSIZED SEARCH REGISTERS
  logic [4:0] mark_row;
  logic [4:0] scan_pointer;
  logic [4:0] scan_empty;
  logic [9:0] search_detector;
  logic       search_from_claim;   // expanding a claimed detector, distance 0
  logic [3:0] search_fault;
  logic       slot_valid;
  logic       slot_bank;
  logic [1:0] slot_index;
  logic       search_load;
  logic [9:0] search_next;
  logic       search_clock;

  logic [31:0] scan_pending;
  logic [4:0]  scan_bit;
  logic        scan_hit;
  logic        reads_in_flight;
  logic        fault_issue;
  logic [11:0] fault_next;
  logic [10:0] slot_entry;
  logic        slot_check;

  assign word_index      = queue_phase ? scan_pointer : seed_pointer;
  assign scan_pending    = ~word_syndrome & word_claim;
  assign scan_hit        = (phase == SCAN_EVALUATE) && (|scan_pending);
  assign reads_in_flight = (|f2d_read_enable) || (|f2d_pending_read);
  assign fault_next      = d2f_faults[search_fault];
  assign fault_issue     = (phase == FAULTS) && (search_fault < d2f_count) && !reads_in_flight &&
                           (!slot_valid || (slot_index == 2'd0));
  assign slot_entry      = f2d_slots[slot_bank][slot_index];
  assign slot_check      = (phase == FAULTS) && slot_valid && slot_entry[10] &&
                           (slot_entry[9:0] != search_detector);

  always_comb begin
    scan_bit = '0;
    for (int b = 31; b >= 0; b--)
      if (scan_pending[b])
        scan_bit = 5'(b);
  end

  // Slot feeder: one detector of the current fault word a cycle, the next word arriving
  // as the last slot is checked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_index <= '0;
    end else if (queue_phase && (|f2d_pending_read)) begin
      slot_valid <= 1'b1;
      slot_index <= '0;
    end else if (slot_valid) begin
      slot_valid <= (slot_index != 2'd2);
      slot_index <= slot_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (f2d_pending_read[1])
      slot_bank <= 1'b1;
    else if (f2d_pending_read[0])
      slot_bank <= 1'b0;
  end

  // PHASE CONTROL
  logic       stages_busy;
  logic       grow_done;
  logic       drained;
  logic       cluster_finish;
  logic       oversized_finish;

  assign stages_busy = (|d2f_read_enable) || d2f_pending || d2f_word_valid || column_allocating ||
                       (|f2d_read_enable) || (|f2d_pending_read) || (|f2d_word_valid) || row_busy ||
                       port_busy || (|rel_read_enable) || (|rel_pending_read) ||
                       (|rel_word_valid);

  // Reach flags trail the bitmaps by one register, so growth ends after two quiet cycles; the
  // second also lets the last claim reach the word that the seed search reads. Both are taken
  // from registers to keep the hand-off and the next seed off this wide condition.
  logic quiet;
  logic quiet_before;

  always_ff @(posedge clk) begin
    if (!rst_n || cluster_start) begin
      quiet        <= 1'b0;
      quiet_before <= 1'b0;
    end else begin
      quiet        <= !stages_busy && !column_pending && !row_unsettled && !expand_request &&
                      !label_request && label_idle && !row_overflow && !column_overflow;
      quiet_before <= quiet;
    end
  end

  assign grow_done = (phase == GROW) && quiet && quiet_before;
  assign drained   = !stages_busy && label_idle;
  assign copy      = (grow_done || (phase == FULL)) && !cluster_valid;

  assign cluster_finish   = grow_done;
  assign oversized_finish = (phase == FINISH) && label_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= IDLE;
      mark_row     <= '0;
      scan_pointer <= '0;
      scan_empty   <= '0;
      search_fault <= '0;
    end else begin
      unique case (phase)
        IDLE: begin
          if (cluster_start)
            phase <= GROW;
        end
        GROW, FULL: begin
          if ((phase == GROW) && (row_overflow || column_overflow))
            phase <= DRAIN;
          else if (cluster_start)
            phase <= GROW;
          else if (copy)
            phase <= IDLE;
          else if (grow_done)
            phase <= FULL;
        end
        DRAIN: begin
          mark_row <= '0;
          if (drained)
            phase <= MARK;
        end
        MARK: begin
          mark_row <= mark_row + 5'd1;
          if (mark_row == 5'd31)
            phase <= MARK_WAIT;
        end
        MARK_WAIT: begin
          scan_pointer <= '0;
          scan_empty   <= '0;
          if (!port_valid && !port_busy)
            phase <= SCAN_READ;
        end
        SCAN_READ: begin
          if (!port_valid && !port_busy && !row_busy)
            phase <= SCAN_EVALUATE;
        end
        SCAN_EVALUATE: begin
          if (scan_hit) begin
            if (label_ready) begin
              scan_empty <= '0;
              phase      <= EXPAND_READ;
            end
          end else begin
            scan_pointer <= scan_pointer + 5'd1;
            scan_empty   <= scan_empty + 5'd1;
            phase        <= (scan_empty == 5'd31) ? FINISH : SCAN_READ;
          end
        end
        EXPAND_READ: begin
          search_fault <= '0;
          phase        <= EXPAND_WAIT;
        end
        EXPAND_WAIT: begin
          if (d2f_word_valid)
            phase <= FAULTS;
        end
        FAULTS: begin
          if (fault_issue)
            search_fault <= search_fault + 4'd1;
          if ((search_fault >= d2f_count) && !reads_in_flight && !slot_valid)
            phase <= QUEUE;
        end
        QUEUE: begin
          if (!port_valid && !port_busy && !row_busy) begin
            if (expand_request)
              phase <= EXPAND_READ;
            else
              phase <= SCAN_READ;
          end
        end
        FINISH: begin
          if (label_idle)
            phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // Detector being expanded by the oversized search
  always_comb begin
    search_load = 1'b0;
    search_next = expand_request_detector;
    if (scan_hit && label_ready) begin
      search_load = 1'b1;
      search_next = {scan_pointer, scan_bit};
    end else if ((phase == QUEUE) && !port_valid && !port_busy && !row_busy && expand_request) begin
      search_load = 1'b1;
    end
  end

  osd_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (search_load),
    .scan_en   (scan_en),
    .gated_clk (search_clock)
  );

  always_ff @(posedge search_clock) begin
    search_detector   <= search_next;
    search_from_claim <= (phase == SCAN_EVALUATE);
  end

  assign list_clear = copy || oversized_finish ||
                      ((phase == MARK_WAIT) && !port_valid && !port_busy) ||
                      ((phase == QUEUE) && !port_valid && !port_busy && !row_busy && !expand_request);

  // TABLE READ CHOICE
  always_comb begin
    expand_take     = (phase == GROW) && expand_request;
    expand_issue    = expand_take || (phase == EXPAND_READ) || cluster_start;
    expand_detector = expand_request_detector;
    expand_near     = expand_request_own || cluster_start;
    if (cluster_start)
      expand_detector = seed_detector;
    else if (phase == EXPAND_READ)
      expand_detector = search_detector;
    if ((phase == QUEUE) && !port_valid && !port_busy && !row_busy && expand_request)
      expand_take = 1'b1;

    f2d_grant = (phase == GROW) ? f2d_request : 2'b00;
    rel_grant = (phase == GROW) ? rel_request : 2'b00;
    for (int b = 0; b < 2; b++) begin
      f2d_issue[b]        = f2d_grant[b];
      f2d_issue_fault[b]  = f2d_request_fault[b];
      f2d_issue_column[b] = f2d_request_column[b];
      f2d_issue_near[b]   = f2d_request_near[b];
      if (queue_phase) begin
        f2d_issue[b]        = fault_issue && ((^fault_next) == b[0]);
        f2d_issue_fault[b]  = fault_next;
        f2d_issue_column[b] = '0;
      end
    end
  end

  // STATE PORT CHOICE
  always_comb begin
    port_valid     = 1'b0;
    port_operation = CLAIM;
    port_detector  = classify_request_detector;
    port_tag       = 6'b100000;
    classify_take  = 1'b0;
    if (cluster_start) begin
      port_valid    = 1'b1;
      port_detector = seed_detector;
    end else if (phase == GROW) begin
      port_valid    = classify_request;
      port_tag      = {1'b0, classify_request_row};
      classify_take = classify_request;
    end else if (phase == MARK) begin
      port_valid     = row_own[mark_row] && (row_count > 6'(mark_row));
      port_operation = PENDING;
      port_detector  = row_detectors[mark_row];
    end else if (phase == SCAN_EVALUATE) begin
      port_valid     = scan_hit && label_ready;
      port_operation = DONE;
      port_detector  = {scan_pointer, scan_bit};
    end else if (phase == FAULTS) begin
      port_valid     = slot_check;
      port_operation = CHECK;
      port_detector  = slot_entry[9:0];
      port_tag       = {5'b10000, search_from_claim};
    end
  end

  // STATE PORT RESULTS IN THE OVERSIZED SEARCH
  logic check_claimed;

  assign check_claimed = result_valid && (result_operation == CHECK) && result_syndrome && result_claim;

  // The insert is registered to keep the result decode off the row lookup.
  always_ff @(posedge clk) begin
    if (!rst_n)
      insert_valid <= 1'b0;
    else
      insert_valid <= result_valid && (result_operation == CHECK) && !result_syndrome && !result_claim &&
                      result_flag && reach_two;
  end

  always_ff @(posedge clk)
    insert_detector <= result_detector;

  // LABEL REQUEST CHOICE
  always_comb begin
    label_valid    = 1'b0;
    label_write    = label_request_write;
    label_detector = label_request_detector;
    label_take     = 1'b0;
    if (phase == SCAN_EVALUATE) begin
      label_valid    = scan_hit;
      label_write    = 1'b1;
      label_detector = {scan_pointer, scan_bit};
    end else if (check_claimed) begin
      label_valid    = !touching_now;
      label_write    = 1'b0;
      label_detector = result_detector;
    end else if (phase == GROW) begin
      label_valid = label_request;
      label_take  = label_request && label_ready;
    end
  end

  // WINDOW COUNTS
  logic [10:0] count_valid;
  logic [10:0] count_oversized;
  logic [10:0] count_touching;
  logic        count_clock;

  osd_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (window_start || cluster_finish || oversized_finish),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (window_start) begin
      count_valid     <= '0;
      count_oversized <= '0;
      count_touching  <= '0;
    end else begin
      count_valid     <= count_valid + 11'(cluster_finish);
      count_oversized <= count_oversized + 11'(oversized_finish);
      count_touching  <= count_touching + 11'(touching_now);
    end
  end

  assign window_end = window_active && seed_exhausted &&
                      ((phase == IDLE) || (phase == FULL)) && !cluster_finish;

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
    window_done_oversized <= count_oversized;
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
  osd_cluster_buffer u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .copy               (copy),
    .copy_rows          (row_count),
    .copy_own           (row_own),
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
