// Column member list of the growing cluster: fault lookup, allocation and table read choice.
module osd_column_list (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 clear,

  // FAULTS OF ONE DETECTOR ROW
  input  logic                 lookup_valid,
  input  logic [9:0][11:0]     lookup_faults,
  input  logic [3:0]           lookup_count,
  input  logic                 lookup_near,      // the row is a claimed detector

  // FAULT-TO-DETECTOR READS, one a bank
  output logic [1:0]           f2d_request,
  output logic [1:0][11:0]     f2d_request_fault,
  output logic [1:0][5:0]      f2d_request_column,
  output logic [1:0]           f2d_request_near,
  input  logic [1:0]           f2d_grant,

  // RELIABILITY READS, one a bank
  output logic [1:0]           rel_request,
  output logic [1:0][11:0]     rel_request_fault,
  output logic [1:0][5:0]      rel_request_column,
  input  logic [1:0]           rel_grant,
  input  logic [1:0]           rel_write,
  input  logic [1:0][5:0]      rel_write_column,
  input  logic [1:0][7:0]      rel_write_value,

  // STATE
  output logic [5:0]           count,
  output logic                 overflow,
  output logic                 allocating,
  output logic                 pending,
  output logic [44:0][11:0]    faults,
  output logic [44:0][7:0]     reliabilities
);

  localparam int COLUMNS = 45;
  localparam int LANES   = 10;

  logic [COLUMNS-1:0] occupied;
  logic [COLUMNS-1:0] f2d_bank;
  logic [COLUMNS-1:0] near;
  logic [COLUMNS-1:0] f2d_pending;
  logic [COLUMNS-1:0] rel_pending;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_occupied
    assign occupied[j] = (count > j);
  end

  // LOOKUP
  logic               match_valid;
  logic [LANES-1:0]   lane_valid;
  logic [LANES-1:0]   lane_new;
  logic [LANES-1:0][3:0] lane_prefix;
  logic [4:0]         lane_total;
  logic [LANES-1:0]   lane_bank;

  logic               allocate_valid;
  logic [LANES-1:0][11:0] allocate_faults;
  logic [LANES-1:0]   allocate_new;
  logic [LANES-1:0][3:0] allocate_prefix;
  logic [4:0]         allocate_total;
  logic [LANES-1:0]   allocate_bank;
  logic               allocate_near;

  assign match_valid = lookup_valid && !clear;

  function automatic logic [3:0] ones(input logic [LANES-1:0] bits);
    logic [1:0] pair [5];
    logic [2:0] quad [3];
    for (int p = 0; p < 5; p++)
      pair[p] = 2'(bits[2 * p]) + 2'(bits[2 * p + 1]);
    quad[0] = 3'(pair[0]) + 3'(pair[1]);
    quad[1] = 3'(pair[2]) + 3'(pair[3]);
    quad[2] = 3'(pair[4]);
    return 4'(quad[0]) + 4'(quad[1]) + 4'(quad[2]);
  endfunction

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic hit;
      lane_valid[k] = (lookup_count > 4'(k));
      hit = 1'b0;
      for (int j = 0; j < COLUMNS; j++)
        hit |= occupied[j] && (faults[j] == lookup_faults[k]);
      // The row ahead is being allocated in this cycle, so its faults are not yet in the list.
      for (int l = 0; l < LANES; l++)
        hit |= allocate_valid && allocate_new[l] && (allocate_faults[l] == lookup_faults[k]);
      lane_new[k]  = lane_valid[k] && !hit;
      lane_bank[k] = ^lookup_faults[k];
    end
    // Each prefix is counted on its own so that no lane waits for the lanes before it.
    for (int k = 0; k < LANES; k++)
      lane_prefix[k] = ones(lane_new & LANES'((1 << k) - 1));
    lane_total = 5'(ones(lane_new));
  end

  // Any new lane starts an allocation. The count's adder stays off this
  // register's loop through the allocating-row compare.
  always_ff @(posedge clk) begin
    if (!rst_n)
      allocate_valid <= 1'b0;
    else
      allocate_valid <= match_valid && (|lane_new);
  end

  always_ff @(posedge clk) begin
    allocate_faults <= lookup_faults;
    allocate_new    <= lane_new;
    allocate_prefix <= lane_prefix;
    allocate_total  <= lane_total;
    allocate_bank   <= lane_bank;
    allocate_near   <= lookup_near;
  end

  // ALLOCATION
  logic [6:0] count_sum;
  logic [COLUMNS-1:0] entry_write;
  logic [COLUMNS-1:0][11:0] entry_fault;

  assign count_sum = 7'(count) + 7'(allocate_total);

  logic [LANES-1:0][5:0]         lane_entry;
  logic [LANES-1:0][COLUMNS-1:0] lane_select;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_entry[k]  = count + 6'(allocate_prefix[k]);
      lane_select[k] = (allocate_valid && allocate_new[k]) ? (COLUMNS'(1) << lane_entry[k]) : '0;
    end
    for (int j = 0; j < COLUMNS; j++) begin
      entry_write[j] = 1'b0;
      entry_fault[j] = '0;
      for (int k = 0; k < LANES; k++) begin
        entry_write[j] |= lane_select[k][j];
        entry_fault[j] |= lane_select[k][j] ? allocate_faults[k] : 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      overflow <= 1'b0;
    end else if (clear) begin
      count    <= '0;
      overflow <= 1'b0;
    end else if (allocate_valid) begin
      if (count_sum > 7'(COLUMNS)) begin
        count    <= 6'(COLUMNS);
        overflow <= 1'b1;
      end else begin
        count <= count_sum[5:0];
      end
    end
  end

  for (genvar j = 0; j < COLUMNS; j++) begin : g_entry
    logic fault_clock;
    logic rel_clock;
    logic rel_load;
    logic [7:0] rel_next;
    logic [11:0] fault_value;
    logic       bank_value;
    logic       near_value;
    logic [7:0] rel_value;

    osd_clock_gate u_fault_gate (
      .clk       (clk),
      .enable    (entry_write[j]),
      .scan_en   (scan_en),
      .gated_clk (fault_clock)
    );

    always_ff @(posedge fault_clock) begin
      fault_value <= entry_fault[j];
      bank_value  <= ^entry_fault[j];
      near_value  <= allocate_near;
    end

    assign faults[j]   = fault_value;
    assign f2d_bank[j] = bank_value;
    assign near[j]     = near_value;

    assign rel_load = (rel_write[0] && (rel_write_column[0] == j)) ||
                      (rel_write[1] && (rel_write_column[1] == j));
    assign rel_next = (rel_write[1] && (rel_write_column[1] == j)) ? rel_write_value[1] : rel_write_value[0];

    osd_clock_gate u_rel_gate (
      .clk       (clk),
      .enable    (rel_load),
      .scan_en   (scan_en),
      .gated_clk (rel_clock)
    );

    always_ff @(posedge rel_clock)
      rel_value <= rel_next;

    assign reliabilities[j] = rel_value;
  end

  // DIRECT READ of a column being allocated, when its bank has nothing older pending
  logic [1:0]       direct_valid;
  logic [1:0][5:0]  direct_column;
  logic [1:0][11:0] direct_fault;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      direct_valid[b]  = 1'b0;
      direct_column[b] = '0;
      direct_fault[b]  = '0;
      for (int k = LANES - 1; k >= 0; k--) begin
        if (allocate_valid && allocate_new[k] && (allocate_bank[k] == b[0]) &&
            (lane_entry[k] < 6'(COLUMNS))) begin
          direct_valid[b]  = 1'b1;
          direct_column[b] = lane_entry[k];
          direct_fault[b]  = allocate_faults[k];
        end
      end
    end
  end

  // READ CHOICE, lowest pending column of each bank
  function automatic logic [COLUMNS-1:0] lowest(input logic [COLUMNS-1:0] candidate);
    logic [COLUMNS-1:0] below;
    below = candidate << 1;
    for (int step = 1; step < COLUMNS; step *= 2)
      below |= below << step;
    return candidate & ~below;
  endfunction

  logic [1:0][COLUMNS-1:0] f2d_candidate;
  logic [1:0][COLUMNS-1:0] direct_taken;
  logic [1:0][COLUMNS-1:0] rel_candidate;
  logic [1:0][COLUMNS-1:0] f2d_taken;
  logic [1:0][COLUMNS-1:0] rel_taken;

  logic [1:0][COLUMNS-1:0] f2d_first;
  logic [1:0][COLUMNS-1:0] rel_first;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        f2d_candidate[b][j] = f2d_pending[j] && (f2d_bank[j] == b[0]);
        rel_candidate[b][j] = rel_pending[j] && (faults[j][0] == b[0]);
      end
      f2d_first[b] = lowest(f2d_candidate[b]);
      rel_first[b] = lowest(rel_candidate[b]);
      f2d_request[b]        = (|f2d_candidate[b]) || direct_valid[b];
      rel_request[b]        = |rel_candidate[b];
      f2d_request_column[b] = '0;
      f2d_request_fault[b]  = '0;
      rel_request_column[b] = '0;
      rel_request_fault[b]  = '0;
      for (int j = 0; j < COLUMNS; j++) begin
        f2d_request_column[b] |= f2d_first[b][j] ? 6'(j) : 6'd0;
        f2d_request_fault[b]  |= f2d_first[b][j] ? faults[j] : 12'd0;
        rel_request_column[b] |= rel_first[b][j] ? 6'(j) : 6'd0;
        rel_request_fault[b]  |= rel_first[b][j] ? faults[j] : 12'd0;
      end
      f2d_request_near[b] = |(f2d_first[b] & near);
      direct_taken[b]     = '0;
      if (!(|f2d_candidate[b])) begin
        f2d_request_column[b] = direct_column[b];
        f2d_request_fault[b]  = direct_fault[b];
        f2d_request_near[b]   = allocate_near;
        if (f2d_grant[b] && direct_valid[b])
          direct_taken[b] = COLUMNS'(1) << direct_column[b];
      end
      f2d_taken[b] = f2d_grant[b] ? f2d_first[b] : '0;
      rel_taken[b] = rel_grant[b] ? rel_first[b] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      f2d_pending <= '0;
      rel_pending <= '0;
    end else begin
      f2d_pending <= (f2d_pending & ~f2d_taken[0] & ~f2d_taken[1]) |
                     (entry_write & ~direct_taken[0] & ~direct_taken[1]);
      rel_pending <= (rel_pending & ~rel_taken[0] & ~rel_taken[1]) | entry_write;
    end
  end

  assign allocating = allocate_valid;
  assign pending    = (|f2d_pending) || (|rel_pending);

endmodule
