// Column member list of the growing cluster: fault lookup, allocation by layer and table read choice.
module osd_column_list (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 clear,
  input  logic                 save,
  input  logic                 restore,

  // FAULTS OF ONE DETECTOR ROW, six a cycle
  input  logic                 lookup_valid,
  input  logic [5:0]           lookup_lanes,
  input  logic [5:0][11:0]     lookup_faults,
  input  logic                 lookup_claimed,   // the row is claimed, so its faults are in layer 1
  input  logic                 claimed_valid,    // a claimed row's word is at the lookup, probe hold or not
  input  logic                 lookup_probe,     // faults found new are reported, not taken

  output logic                 probe_valid,
  output logic [5:0]           probe_lanes,
  output logic [5:0][11:0]     probe_faults,

  // FAULT-TO-DETECTOR READS, one a bank and cycle, the bank being the parity of the fault
  output logic [1:0]           f2d_request,
  output logic [1:0][11:0]     f2d_request_fault,
  output logic [1:0][5:0]      f2d_request_column,
  input  logic [1:0]           f2d_grant,

  // RELIABILITY READS, one a bank and cycle, the bank being bit 0 of the fault
  output logic [1:0]           rel_request,
  output logic [1:0][11:0]     rel_request_fault,
  output logic [1:0][5:0]      rel_request_column,
  input  logic [1:0]           rel_write,
  input  logic [1:0][5:0]      rel_write_column,
  input  logic [1:0][7:0]      rel_write_value,

  // STATE
  output logic [5:0]           count,
  output logic                 overflow,
  output logic                 busy,
  output logic                 f2d_pending_any,
  output logic                 rel_pending_any,
  output logic [44:0]          layer_one,
  output logic [44:0][11:0]    faults,
  output logic [44:0][7:0]     reliabilities
);

  localparam int COLUMNS = 45;
  localparam int LANES   = 6;

  logic [COLUMNS-1:0] occupied;
  logic [COLUMNS-1:0] f2d_pending;
  logic [COLUMNS-1:0] rel_pending;
  logic [COLUMNS-1:0] parity;           // fault-to-detector bank of the entry

  for (genvar j = 0; j < COLUMNS; j++) begin : g_occupied
    assign occupied[j] = (count > 6'(j));
  end

  // ALLOCATION STAGE REGISTERS
  logic                        allocate_valid;
  logic [LANES-1:0][11:0]      allocate_faults;
  logic [LANES-1:0]            allocate_new;
  logic [LANES-1:0][2:0]       allocate_prefix;
  logic [2:0]                  allocate_total;
  logic                        allocate_claimed;

  // LOOKUP
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0]              lane_new;
  logic [LANES-1:0][COLUMNS-1:0] lane_hit;
  logic [LANES-1:0]              late_claimed;    // a claimed row names a fault of the allocation ahead
  logic [LANES-1:0][2:0]         lane_prefix;

  always_comb begin
    late_claimed = '0;
    for (int k = 0; k < LANES; k++) begin
      logic found;
      lane_valid[k] = lookup_valid && lookup_lanes[k] && !clear;
      found = 1'b0;
      for (int j = 0; j < COLUMNS; j++) begin
        lane_hit[k][j] = occupied[j] && (faults[j] == lookup_faults[k]);
        found |= lane_hit[k][j];
      end
      for (int m = 0; m < LANES; m++) begin
        if (allocate_valid && allocate_new[m] && (allocate_faults[m] == lookup_faults[k])) begin
          found = 1'b1;
          if (claimed_valid && lookup_lanes[k])
            late_claimed[m] = 1'b1;
        end
      end
      for (int m = 0; m < k; m++)
        found |= lookup_lanes[m] && (lookup_faults[m] == lookup_faults[k]);
      lane_new[k] = lane_valid[k] && !found;
    end
    for (int k = 0; k < LANES; k++) begin
      lane_prefix[k] = '0;
      for (int m = 0; m < k; m++)
        lane_prefix[k] += 3'(lane_new[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_valid <= 1'b0;
      probe_valid    <= 1'b0;
    end else begin
      allocate_valid <= (|lane_new) && !lookup_probe;
      probe_valid    <= (|lane_new) && lookup_probe;
    end
  end

  always_ff @(posedge clk) begin
    allocate_faults  <= lookup_faults;
    allocate_new     <= lane_new;
    allocate_prefix  <= lane_prefix;
    allocate_total   <= lane_prefix[LANES-1] + 3'(lane_new[LANES-1]);
    allocate_claimed <= lookup_claimed;
    probe_lanes      <= lane_new;
    probe_faults     <= lookup_faults;
  end

  // ALLOCATION
  logic [6:0]                    count_sum;
  logic [LANES-1:0][5:0]         lane_entry;
  logic [LANES-1:0][COLUMNS-1:0] lane_select;
  logic [COLUMNS-1:0]            entry_write;
  logic [COLUMNS-1:0][11:0]      entry_fault;
  logic [COLUMNS-1:0]            entry_claimed;
  logic [COLUMNS-1:0]            hit_claimed;

  assign count_sum = 7'(count) + 7'(allocate_total);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_entry[k]  = count + 6'(allocate_prefix[k]);
      lane_select[k] = (allocate_valid && allocate_new[k]) ? (COLUMNS'(1) << lane_entry[k]) : '0;
    end
    for (int j = 0; j < COLUMNS; j++) begin
      entry_write[j]   = 1'b0;
      entry_fault[j]   = '0;
      entry_claimed[j] = 1'b0;
      hit_claimed[j]   = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        entry_write[j]   |= lane_select[k][j];
        entry_fault[j]   |= lane_select[k][j] ? allocate_faults[k] : 12'd0;
        entry_claimed[j] |= lane_select[k][j] && (allocate_claimed || late_claimed[k]);
        hit_claimed[j]   |= claimed_valid && lookup_lanes[k] && lane_hit[k][j];
      end
    end
  end

  logic [5:0] saved_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      overflow <= 1'b0;
    end else if (clear) begin
      count    <= '0;
      overflow <= 1'b0;
    end else if (restore) begin
      count    <= saved_count;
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

  // LAYERS
  logic [COLUMNS-1:0] saved_layer_one;
  logic               save_clock;

  osd_clock_gate u_save_gate (
    .clk       (clk),
    .enable    (save),
    .scan_en   (scan_en),
    .gated_clk (save_clock)
  );

  always_ff @(posedge save_clock) begin
    saved_count     <= count;
    saved_layer_one <= layer_one;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      layer_one <= '0;
    else if (restore)
      layer_one <= saved_layer_one;
    else
      layer_one <= (layer_one & ~entry_write) | entry_claimed | hit_claimed;
  end

  // ENTRIES
  for (genvar j = 0; j < COLUMNS; j++) begin : g_entry
    logic        fault_clock;
    logic        rel_clock;
    logic        rel_load;
    logic [7:0]  rel_next;
    logic [11:0] fault_value;
    logic        parity_value;
    logic [7:0]  rel_value;

    osd_clock_gate u_fault_gate (
      .clk       (clk),
      .enable    (entry_write[j]),
      .scan_en   (scan_en),
      .gated_clk (fault_clock)
    );

    // The bank parity is stored beside the fault, off the read choice's path.
    always_ff @(posedge fault_clock) begin
      fault_value  <= entry_fault[j];
      parity_value <= ^entry_fault[j];
    end

    assign faults[j] = fault_value;
    assign parity[j] = parity_value;

    assign rel_load = (rel_write[0] && (rel_write_column[0] == 6'(j))) ||
                      (rel_write[1] && (rel_write_column[1] == 6'(j)));
    assign rel_next = (rel_write[1] && (rel_write_column[1] == 6'(j))) ? rel_write_value[1] : rel_write_value[0];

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

  // READ CHOICE, lowest pending column of each bank
  // Lowest set bit in two levels, within groups of 9 and among the groups, to keep the
  // choice shallow.
  localparam int GROUP  = 9;
  localparam int GROUPS = (COLUMNS + GROUP - 1) / GROUP;

  function automatic logic [COLUMNS-1:0] lowest(input logic [COLUMNS-1:0] candidate);
    logic [GROUPS-1:0] any;
    logic [GROUPS-1:0] earlier;
    logic [COLUMNS-1:0]    result;
    for (int group = 0; group < GROUPS; group++) begin
      any[group] = 1'b0;
      for (int k = 0; k < GROUP; k++)
        if (group * GROUP + k < COLUMNS)
          any[group] |= candidate[group * GROUP + k];
    end
    for (int group = 0; group < GROUPS; group++) begin
      earlier[group] = 1'b0;
      for (int lower = 0; lower < group; lower++)
        earlier[group] |= any[lower];
    end
    for (int group = 0; group < GROUPS; group++) begin
      logic seen;
      seen = earlier[group];
      for (int k = 0; k < GROUP; k++) begin
        if (group * GROUP + k < COLUMNS) begin
          result[group * GROUP + k] = candidate[group * GROUP + k] && !seen;
          seen |= candidate[group * GROUP + k];
        end
      end
    end
    return result;
  endfunction

  // DIRECT READ of a column being allocated, when nothing older of its bank is pending
  logic [1:0]              direct_valid;
  logic [1:0][5:0]         direct_column;
  logic [1:0][11:0]        direct_fault;
  logic [1:0][COLUMNS-1:0] f2d_first;
  logic [COLUMNS-1:0]      f2d_taken;
  logic [COLUMNS-1:0]      direct_taken;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      direct_valid[b]  = 1'b0;
      direct_column[b] = '0;
      direct_fault[b]  = '0;
      for (int k = LANES - 1; k >= 0; k--) begin
        if (allocate_valid && allocate_new[k] && (lane_entry[k] < 6'(COLUMNS)) &&
            ((^allocate_faults[k]) == b[0])) begin
          direct_valid[b]  = 1'b1;
          direct_column[b] = lane_entry[k];
          direct_fault[b]  = allocate_faults[k];
        end
      end
    end
  end

  always_comb begin
    f2d_taken    = '0;
    direct_taken = '0;
    for (int b = 0; b < 2; b++) begin
      logic [COLUMNS-1:0] bank_pending;
      bank_pending          = f2d_pending & (b[0] ? parity : ~parity);
      f2d_first[b]          = lowest(bank_pending);
      f2d_request[b]        = (|bank_pending) || direct_valid[b];
      f2d_request_column[b] = '0;
      f2d_request_fault[b]  = '0;
      for (int j = 0; j < COLUMNS; j++) begin
        f2d_request_column[b] |= f2d_first[b][j] ? 6'(j) : 6'd0;
        f2d_request_fault[b]  |= f2d_first[b][j] ? faults[j] : 12'd0;
      end
      if (!(|bank_pending)) begin
        f2d_request_column[b] = direct_column[b];
        f2d_request_fault[b]  = direct_fault[b];
        if (f2d_grant[b] && direct_valid[b])
          direct_taken |= COLUMNS'(1) << direct_column[b];
      end
      f2d_taken |= f2d_grant[b] ? f2d_first[b] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || restore)
      f2d_pending <= '0;
    else
      f2d_pending <= (f2d_pending & ~f2d_taken) | (entry_write & ~direct_taken);
  end

  // RELIABILITY READ CHOICE, lowest pending column of each bank, every read granted
  logic [1:0][COLUMNS-1:0] rel_first;
  logic [COLUMNS-1:0]      rel_taken;

  always_comb begin
    rel_taken = '0;
    for (int b = 0; b < 2; b++) begin
      logic [COLUMNS-1:0] bank_pending;
      for (int j = 0; j < COLUMNS; j++)
        bank_pending[j] = rel_pending[j] && (faults[j][0] == b[0]);
      rel_first[b]          = lowest(bank_pending);
      rel_request[b]        = |bank_pending;
      rel_request_column[b] = '0;
      rel_request_fault[b]  = '0;
      for (int j = 0; j < COLUMNS; j++) begin
        rel_request_column[b] |= rel_first[b][j] ? 6'(j) : 6'd0;
        rel_request_fault[b]  |= rel_first[b][j] ? faults[j] : 12'd0;
      end
      rel_taken |= rel_first[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || restore)
      rel_pending <= '0;
    else
      rel_pending <= (rel_pending & ~rel_taken) | entry_write;
  end

  assign busy            = allocate_valid || probe_valid;
  assign f2d_pending_any = |f2d_pending;
  assign rel_pending_any = |rel_pending;

endmodule
