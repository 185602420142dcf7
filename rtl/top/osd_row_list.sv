// Row member list of the growing cluster: detector lookup, allocation, column bitmaps, distances and claims.
module osd_row_list (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     save,
  input  logic                     restore,
  input  logic                     reach_two,
  input  logic                     layer_limit,     // only claimed rows are expanded
  input  logic                     probe_phase,     // rows at the reach are expanded once more
  input  logic                     claim_found,     // candidates are claimed when classified
  input  logic                     speculate,       // rows are expanded before they are classified
  input  logic                     probe_early,     // classified rows at the reach are expanded for the probe
  input  logic                     probe_clear,     // every row may be expanded for the probe again

  // SEED
  input  logic                     seed_valid,
  input  logic                     seed_expanded,   // the seed's detector-to-fault word is already read
  input  logic [9:0]               seed_detector,

  // DETECTORS OF TWO COLUMNS, one from each fault-to-detector bank
  input  logic [1:0]               lookup_valid,
  input  logic [1:0][5:0]          lookup_column,
  input  logic [1:0][2:0][10:0]    lookup_slots,    // {valid, detector}

  // SINGLE INSERT AT THE END OF THE LIST
  input  logic                     insert_valid,
  input  logic [9:0]               insert_detector,
  input  logic                     insert_claimed,

  // ROW READ
  input  logic [5:0]               read_row,
  output logic [9:0]               read_detector,

  // CHECK LANES
  input  logic [9:0]               check_detector,
  output logic                     check_hit,
  output logic                     check_claimed,
  input  logic [9:0]               pair_detector,
  output logic                     pair_hit,

  // CLASSIFICATION, one lookup a cycle
  output logic                     classify_request,
  output logic                     classify_waiting, // a row in the list waits for its lookup
  output logic [4:0]               classify_row,
  output logic [9:0]               classify_detector,
  input  logic                     classify_take,
  input  logic                     classify_valid,
  input  logic [4:0]               classify_result_row,
  input  logic                     classify_syndrome,
  input  logic                     classify_claim,
  output logic                     second_request,    // a second row to classify in the same cycle
  output logic [4:0]               second_row,
  output logic [9:0]               second_detector,
  input  logic                     second_take,
  input  logic                     second_valid,
  input  logic [4:0]               second_result_row,
  input  logic                     second_syndrome,
  input  logic                     second_claim,

  // EXPANSION
  output logic                     expand_request,
  output logic [9:0]               expand_detector,
  output logic                     expand_claimed,
  output logic                     expand_probe,
  input  logic                     expand_take,

  // CLAIM WRITES
  output logic                     claim_request,
  output logic [9:0]               claim_detector,
  input  logic                     claim_take,
  input  logic                     retract,         // claim writes take back every written claim

  // GENERATIONS AND COMPACTION
  input  logic                     promote,
  input  logic                     compact,
  output logic                     compacting,

  input  logic [44:0]              layer_one,

  // STATE
  output logic [5:0]               count,
  output logic                     overflow,
  output logic                     busy,
  output logic                     unsettled,
  output logic                     pending,         // a row becomes expandable in the next cycle
  output logic                     candidates,
  output logic                     foreign_found,   // pulse, a new row is claimed by an earlier cluster
  output logic                     poisoned,        // a row found foreign had been expanded
  output logic [31:0]              claimed,
  output logic [31:0][44:0]        bitmaps
);

  localparam int ROWS    = 32;
  localparam int COLUMNS = 45;
  localparam int LANES   = 6;               // three for each column

  logic [ROWS-1:0] occupied;
  logic [ROWS-1:0] classified;
  logic [ROWS-1:0] requested;
  logic [ROWS-1:0] foreign;
  logic [ROWS-1:0] candidate;
  logic [ROWS-1:0] expanded_claimed;
  logic [ROWS-1:0] expanded_near;
  logic [ROWS-1:0] expanded_probe;
  logic [ROWS-1:0] taken;               // taken for expansion in the last cycle
  logic            taken_claimed;
  logic            taken_probe;
  logic [ROWS-1:0] written;
  logic [ROWS-1:0] near;
  logic [ROWS-1:0][9:0] detectors;


  // LOOKUP LANES
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][9:0] lane_detector;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l]    = lookup_valid[l / 3] && lookup_slots[l / 3][l % 3][10];
      lane_detector[l] = lookup_slots[l / 3][l % 3][9:0];
    end
  end

  function automatic logic [2:0] ones(input logic [LANES-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int l = 0; l < LANES; l++)
      total += 3'(bits[l]);
    return total;
  endfunction

  // ALLOCATION STAGE REGISTERS
  logic                  allocate_valid;
  logic [LANES-1:0]      allocate_lane;
  logic [LANES-1:0][9:0] allocate_detector;
  logic [LANES-1:0]      allocate_known;
  logic [LANES-1:0][5:0] allocate_known_row;
  logic [LANES-1:0]      allocate_new;
  logic [LANES-1:0]      allocate_duplicate;
  logic [LANES-1:0][2:0] allocate_source;
  logic [LANES-1:0][2:0] allocate_prefix;
  logic [2:0]            allocate_total;
  logic [1:0][5:0]       allocate_column;
  logic [1:0]            allocate_layer;      // the column was of layer 1 at its lookup
  logic [LANES-1:0][5:0] allocate_row;

  // Prefixes are counted here, off the lookup compare. A repeated detector takes the row of its first lane.
  always_comb begin
    logic [LANES-1:0][2:0] position;
    for (int l = 0; l < LANES; l++)
      position[l] = ones(allocate_new & LANES'((1 << l) - 1));
    for (int l = 0; l < LANES; l++)
      allocate_prefix[l] = allocate_duplicate[l] ? position[allocate_source[l]] : position[l];
    allocate_total = ones(allocate_new);
    for (int l = 0; l < LANES; l++)
      allocate_row[l] = allocate_known[l] ? allocate_known_row[l] : count + 6'(allocate_prefix[l]);
  end

  // LOOKUP STAGE
  logic [LANES-1:0]      lane_known;
  logic [LANES-1:0][5:0] lane_known_row;
  logic [LANES-1:0]      lane_new;
  logic [LANES-1:0]      lane_duplicate;
  logic [LANES-1:0][2:0] duplicate_source;
  logic [LANES-1:0][ROWS-1:0] lane_match;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_known[l]       = 1'b0;
      lane_known_row[l]   = '0;
      lane_duplicate[l]   = 1'b0;
      duplicate_source[l] = '0;
      for (int i = 0; i < ROWS; i++) begin
        lane_match[l][i] = occupied[i] && (detectors[i] == lane_detector[l]);
        if (lane_match[l][i]) begin
          lane_known[l]     = 1'b1;
          lane_known_row[l] = lane_known_row[l] | 6'(i);
        end
      end
      // Rows allocated by the stage ahead are not yet in the list.
      for (int m = 0; m < LANES; m++) begin
        if (allocate_valid && allocate_new[m] && (allocate_detector[m] == lane_detector[l])) begin
          lane_known[l]     = 1'b1;
          lane_known_row[l] = lane_known_row[l] | allocate_row[m];
        end
      end
      for (int m = l - 1; m >= 0; m--) begin
        if (lane_valid[m] && (lane_detector[m] == lane_detector[l])) begin
          lane_duplicate[l]   = 1'b1;
          duplicate_source[l] = 3'(m);
        end
      end
      lane_known[l] = lane_known[l] && lane_valid[l];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_new[l]       = lane_valid[l] && !lane_known[l] && !lane_duplicate[l];
      lane_duplicate[l] = lane_duplicate[l] && !lane_known[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      allocate_valid <= 1'b0;
    else
      allocate_valid <= |lane_valid;
  end

  always_ff @(posedge clk) begin
    allocate_lane      <= lane_valid;
    allocate_detector  <= lane_detector;
    allocate_known     <= lane_known;
    allocate_known_row <= lane_known_row;
    allocate_new       <= lane_new;
    allocate_duplicate <= lane_duplicate;
    allocate_source    <= duplicate_source;
    allocate_column    <= lookup_column;
    for (int w = 0; w < 2; w++)
      allocate_layer[w] <= layer_one[lookup_column[w]];
  end

  // COMPACTION, claimed rows moved to the front one a cycle, passing over the others
  // Rows above the one read are not written before it is read, so their claims still hold.
  logic [5:0] compact_read;
  logic [5:0] compact_limit;
  logic       compact_move;
  logic [5:0] read_select;
  logic       compact_any;
  logic [5:0] compact_first;
  logic       compact_more;
  logic [5:0] compact_next;

  always_comb begin
    compact_any   = 1'b0;
    compact_first = '0;
    compact_more  = 1'b0;
    compact_next  = '0;
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (occupied[i] && claimed[i]) begin
        compact_any   = 1'b1;
        compact_first = 6'(i);
      end
      if (claimed[i] && (6'(i) > compact_read) && (6'(i) < compact_limit)) begin
        compact_more = 1'b1;
        compact_next = 6'(i);
      end
    end
  end

  // The compaction and the enumerator's sources share one read of a row's detector
  always_comb begin
    read_select   = compacting ? compact_read : read_row;
    read_detector = '0;
    for (int i = 0; i < ROWS; i++)
      read_detector |= (read_select == 6'(i)) ? detectors[i] : 10'd0;
    compact_move = compacting && claimed[compact_read[4:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compacting <= 1'b0;
    end else if (compact) begin
      compacting    <= compact_any;
      compact_read  <= compact_first;
      compact_limit <= count;
    end else if (compacting) begin
      compact_read <= compact_next;
      if (!compact_more)
        compacting <= 1'b0;
    end
  end

  // ROW UPDATE
  logic [6:0]              count_sum;
  logic [ROWS-1:0]         row_allocate;
  logic [ROWS-1:0]         row_single;
  logic [ROWS-1:0][9:0]    row_detector_next;
  logic [ROWS-1:0]         row_set;
  logic [1:0][COLUMNS-1:0] column_bit;
  logic [ROWS-1:0][COLUMNS-1:0] row_bits;
  logic                    single_valid;
  logic [9:0]              single_detector;
  logic                    single_claimed;

  assign count_sum       = 7'(count) + 7'(allocate_total);
  assign single_valid    = insert_valid || compact_move;
  assign single_detector = compact_move ? read_detector : insert_detector;
  assign single_claimed  = compact_move || insert_claimed;

  always_comb begin
    for (int w = 0; w < 2; w++)
      column_bit[w] = COLUMNS'(1) << allocate_column[w];
    for (int i = 0; i < ROWS; i++) begin
      row_allocate[i]      = 1'b0;
      row_single[i]        = 1'b0;
      row_detector_next[i] = detectors[i];
      row_set[i]           = '0;
      row_bits[i]          = '0;
      for (int l = 0; l < LANES; l++) begin
        if (allocate_valid && allocate_lane[l] && (allocate_row[l] == 6'(i))) begin
          row_set[i]  = 1'b1;
          row_bits[i] = row_bits[i] | column_bit[l / 3];
          if (allocate_new[l]) begin
            row_allocate[i]      = 1'b1;
            row_detector_next[i] = allocate_detector[l];
          end
        end
      end
      if ((seed_valid && (i == 0)) || (single_valid && (count == 6'(i)))) begin
        row_single[i]        = 1'b1;
        row_detector_next[i] = seed_valid ? seed_detector : single_detector;
      end
    end
  end

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic        row_clock;
    logic        row_load;
    logic [9:0]  detector_value;
    logic [44:0] bitmap_value;

    // Every row's gate opens in a cycle that can write any row, and the row holds its value
    // unless it is written, so the gate enable stays off the allocation's row compare.
    assign row_load = allocate_valid || seed_valid || single_valid;

    osd_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_load),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      detector_value <= row_detector_next[i];
      bitmap_value   <= ((row_allocate[i] || row_single[i]) ? '0 : bitmap_value) |
                        row_bits[i];
    end

    assign detectors[i] = detector_value;
    assign bitmaps[i]   = bitmap_value;
  end

  logic [5:0] saved_count;
  logic       save_clock;

  osd_clock_gate u_save_gate (
    .clk       (clk),
    .enable    (save),
    .scan_en   (scan_en),
    .gated_clk (save_clock)
  );

  always_ff @(posedge save_clock)
    saved_count <= count;

  // The occupied rows are a register of their own beside the count, off the choices' paths.
  logic [5:0] count_next;
  logic       overflow_next;

  always_comb begin
    count_next    = count;
    overflow_next = overflow;
    if (seed_valid || compact) begin
      count_next    = seed_valid ? 6'd1 : 6'd0;
      overflow_next = 1'b0;
    end else if (restore) begin
      count_next    = saved_count;
      overflow_next = 1'b0;
    end else if (single_valid) begin
      count_next = count + 6'd1;
    end else if (allocate_valid) begin
      if (count_sum > 7'(ROWS)) begin
        count_next    = 6'(ROWS);
        overflow_next = 1'b1;
      end else begin
        count_next = count_sum[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      overflow <= 1'b0;
      occupied <= '0;
    end else begin
      count    <= count_next;
      overflow <= overflow_next;
      for (int i = 0; i < ROWS; i++)
        occupied[i] <= (count_next > 6'(i));
    end
  end

  // CHECK LANE, a compare of its own beside the lookup lanes
  logic [ROWS-1:0] check_match;

  always_comb
    for (int i = 0; i < ROWS; i++)
      check_match[i] = occupied[i] && (detectors[i] == check_detector);

  assign check_hit     = |check_match;
  assign check_claimed = |(check_match & claimed);

  logic [ROWS-1:0] pair_match;

  always_comb
    for (int i = 0; i < ROWS; i++)
      pair_match[i] = occupied[i] && (detectors[i] == pair_detector);

  assign pair_hit = |pair_match;

  // CHOICES, lowest candidate row as a one-hot select
  // Lowest set bit in two levels, within groups of 8 and among the groups, to keep the
  // choice shallow.
  localparam int GROUP  = 8;
  localparam int GROUPS = (ROWS + GROUP - 1) / GROUP;

  function automatic logic [ROWS-1:0] lowest(input logic [ROWS-1:0] candidate);
    logic [GROUPS-1:0] any;
    logic [GROUPS-1:0] earlier;
    logic [ROWS-1:0]    result;
    for (int group = 0; group < GROUPS; group++) begin
      any[group] = 1'b0;
      for (int k = 0; k < GROUP; k++)
        if (group * GROUP + k < ROWS)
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
        if (group * GROUP + k < ROWS) begin
          result[group * GROUP + k] = candidate[group * GROUP + k] && !seen;
          seen |= candidate[group * GROUP + k];
        end
      end
    end
    return result;
  endfunction

  logic [ROWS-1:0] fresh;
  logic [ROWS-1:0] settled;
  logic [ROWS-1:0] direct_candidate;
  logic [ROWS-1:0] probe_candidate;
  logic [ROWS-1:0] early_candidate;
  logic [ROWS-1:0] early_first;
  logic [ROWS-1:0] claim_candidate;
  logic [ROWS-1:0] classify_first;
  logic [ROWS-1:0] second_first;
  logic [ROWS-1:0] fresh_first;
  logic [ROWS-1:0] fresh_second;
  logic [4:0]      fresh_row;
  logic [9:0]      fresh_detector;
  logic [4:0]      fresh_second_row;
  logic [9:0]      fresh_second_detector;
  logic [ROWS-1:0] direct_first;
  logic [ROWS-1:0] expand_first;
  logic [ROWS-1:0] claim_first;
  logic [9:0]      direct_detector;
  logic [9:0]      early_next;
  logic            direct_request;
  logic            direct_valid;         // a row chosen for expansion in the last cycle
  logic [ROWS-1:0] direct_row;
  logic [9:0]      direct_offer_detector;
  logic            direct_offer;         // the row chosen is still to be expanded
  logic [ROWS-1:0] direct_next;
  logic [ROWS-1:0] early_row;            // row chosen for the probe in the last cycle
  logic            alloc_valid;          // a row at distance one expanded as it is written
  logic [ROWS-1:0] alloc_first;
  logic [9:0]      alloc_detector;
  logic [9:0]      early_detector;
  logic            early_valid;

  always_comb begin
    fresh    = occupied & ~classified & ~requested;
    settled  = occupied & (classified | {ROWS{speculate}}) & ~foreign;
    probe_candidate = settled & ~taken & ~claimed & ~candidate & ~expanded_probe & ~near;
    if (probe_phase)
      direct_candidate = probe_candidate;
    else
      direct_candidate = settled & ~taken & ((claimed & ~expanded_claimed) |
                                             ({ROWS{!layer_limit}} & near & ~claimed &
                                              ~expanded_claimed & ~expanded_near));
    claim_candidate = retract ? (occupied & written) : (occupied & claimed & ~written);

    fresh_first    = lowest(fresh);
    fresh_second   = lowest(fresh & ~fresh_first);
    direct_first   = lowest(direct_candidate);
    claim_first    = lowest(claim_candidate);

    fresh_row             = '0;
    fresh_detector        = '0;
    fresh_second_row      = '0;
    fresh_second_detector = '0;
    direct_detector   = '0;
    claim_detector    = '0;
    for (int i = 0; i < ROWS; i++) begin
      fresh_row             |= fresh_first[i] ? 5'(i) : 5'd0;
      fresh_detector        |= fresh_first[i] ? detectors[i] : 10'd0;
      fresh_second_row      |= fresh_second[i] ? 5'(i) : 5'd0;
      fresh_second_detector |= fresh_second[i] ? detectors[i] : 10'd0;
      direct_detector      |= direct_first[i] ? detectors[i] : 10'd0;
      claim_detector       |= claim_first[i] ? detectors[i] : 10'd0;
    end
    direct_request = |direct_candidate;

    // The probe's row in the first search is chosen a cycle ahead and taken in a cycle without
    // a claimed or distance-one row to expand, so it stays off the choice of the search.
    // A claimed or distance-one row is chosen a cycle ahead and offered while it is still to be
    // expanded, so the table read takes its detector from a register. The row on offer is left
    // out of the next choice whether it is taken or not. A row that a layer-1 column adds is
    // offered in the cycle in which it is written.
    direct_offer    = direct_valid && (|(direct_row & direct_candidate));
    expand_first    = direct_valid ? direct_row : (alloc_valid ? alloc_first : early_row);
    expand_detector = direct_valid ? direct_offer_detector : (alloc_valid ? alloc_detector : early_detector);
    expand_claimed  = direct_valid && (|(direct_row & claimed));
    expand_probe    = probe_phase || (!direct_valid && !alloc_valid);
    direct_next     = lowest(direct_candidate & ~(direct_valid ? direct_row : '0));
  end

  // Rows at the reach are chosen for the probe once classified, so a row of an earlier cluster
  // is never expanded for it. The row on offer is left out of the next choice whether it is
  // taken or not, which keeps the choice off this cycle's expansion.
  always_comb begin
    early_candidate = probe_candidate & {ROWS{probe_early && !probe_phase}} & ~early_row;
    early_first     = lowest(early_candidate);
    early_next      = '0;
    for (int i = 0; i < ROWS; i++)
      early_next |= early_first[i] ? detectors[i] : 10'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seed_valid) begin
      early_valid <= 1'b0;
      early_row   <= '0;
    end else begin
      early_valid <= |early_candidate;
      early_row   <= early_first;
    end
  end

  always_ff @(posedge clk)
    early_detector <= early_next;

  // CLASSIFICATION CHOICE
  // Rows in the list go first. A port left free takes a row that the allocation stage is
  // writing, so its lookup starts a cycle earlier.
  logic       new_first_valid;
  logic [4:0] new_first_row;
  logic [9:0] new_first_detector;
  logic       new_second_valid;
  logic [4:0] new_second_row;
  logic [9:0] new_second_detector;

  always_comb begin
    new_first_valid     = 1'b0;
    new_first_row       = '0;
    new_first_detector  = '0;
    new_second_valid    = 1'b0;
    new_second_row      = '0;
    new_second_detector = '0;
    for (int l = 0; l < LANES; l++) begin
      if (allocate_valid && allocate_new[l] && (allocate_row[l] < 6'(ROWS))) begin
        if (!new_first_valid) begin
          new_first_valid    = 1'b1;
          new_first_row      = allocate_row[l][4:0];
          new_first_detector = allocate_detector[l];
        end else if (!new_second_valid) begin
          new_second_valid    = 1'b1;
          new_second_row      = allocate_row[l][4:0];
          new_second_detector = allocate_detector[l];
        end
      end
    end

    classify_waiting  = |fresh;
    classify_request  = (|fresh) || new_first_valid;
    classify_row      = (|fresh) ? fresh_row : new_first_row;
    classify_detector = (|fresh) ? fresh_detector : new_first_detector;
    classify_first    = ROWS'(1) << classify_row;
    if (|fresh_second) begin
      second_request  = 1'b1;
      second_row      = fresh_second_row;
      second_detector = fresh_second_detector;
    end else if (|fresh) begin
      second_request  = new_first_valid;
      second_row      = new_first_row;
      second_detector = new_first_detector;
    end else begin
      second_request  = new_second_valid;
      second_row      = new_second_row;
      second_detector = new_second_detector;
    end
    second_first = ROWS'(1) << second_row;
  end
  // A chosen row that is no longer to be expanded holds the read back for a cycle.
  assign expand_request      = direct_valid ? direct_offer : (alloc_valid || (early_valid && probe_early && !probe_phase));

  always_ff @(posedge clk) begin
    if (!rst_n || seed_valid) begin
      direct_valid <= 1'b0;
      direct_row   <= '0;
    end else begin
      direct_valid <= |direct_next;
      direct_row   <= direct_next;
    end
  end

  always_ff @(posedge clk) begin
    direct_offer_detector <= '0;
    for (int i = 0; i < ROWS; i++)
      if (direct_next[i])
        direct_offer_detector <= detectors[i];
  end
  assign claim_request       = |claim_candidate;

  // FLAGS
  logic [ROWS-1:0] classify_done;
  logic [ROWS-1:0] classify_foreign;
  logic [ROWS-1:0] classify_candidate;
  logic [ROWS-1:0] classify_issue;

  always_comb begin
    classify_done      = '0;
    classify_foreign   = '0;
    classify_candidate = '0;
    if (classify_valid) begin
      classify_done[classify_result_row]      = 1'b1;
      classify_foreign[classify_result_row]   = classify_claim;
      classify_candidate[classify_result_row] = classify_syndrome && !classify_claim;
    end
    if (second_valid) begin
      classify_done[second_result_row]      = 1'b1;
      classify_foreign[second_result_row]   = second_claim;
      classify_candidate[second_result_row] = second_syndrome && !second_claim;
    end
    classify_issue = (classify_take ? classify_first : '0) | (second_take ? second_first : '0);
  end

  logic [ROWS-1:0] new_row;

  assign new_row = row_allocate | row_single;

  // DISTANCE ONE at R = 2, a registered step behind the bitmaps and layers
  // A newly allocated row would otherwise see the bitmap that its index held in the previous
  // cluster. A row named by a column of layer 1 is at distance one as it is written.
  logic [1:0]      column_layer;
  logic [ROWS-1:0] near_set;
  logic [ROWS-1:0] near_next;

  always_comb begin
    for (int w = 0; w < 2; w++)
      column_layer[w] = allocate_layer[w] || layer_one[allocate_column[w]];
    for (int i = 0; i < ROWS; i++) begin
      near_set[i] = 1'b0;
      for (int l = 0; l < LANES; l++)
        near_set[i] |= allocate_valid && allocate_lane[l] && (allocate_row[l] == 6'(i)) && column_layer[l / 3];
    end
  end

  // The offer takes the column's layer from the lookup stage and leaves the row's position out,
  // which only the expansion flags need, to keep the table read off the layer flags and the
  // allocation's prefix count. A row past the end of the list overflows it, and its read changes
  // nothing that the overflow keeps.
  always_comb begin
    alloc_valid    = 1'b0;
    alloc_first    = '0;
    alloc_detector = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (allocate_valid && allocate_new[l] && allocate_layer[l / 3] &&
          reach_two && speculate && !layer_limit && !probe_phase) begin
        alloc_valid    = 1'b1;
        alloc_first    = (allocate_row[l] < 6'(ROWS)) ? (ROWS'(1) << allocate_row[l]) : '0;
        alloc_detector = allocate_detector[l];
      end
    end
  end

  always_comb
    for (int i = 0; i < ROWS; i++)
      near_next[i] = reach_two && ((!new_row[i] && (claimed[i] || (|(bitmaps[i] & layer_one)))) || near_set[i]);

  always_ff @(posedge clk)
    near <= near_next;

  // EXPANSION FLAGS
  // The row taken in a cycle is held for one cycle and flagged in the next, with the kind that
  // the choice registered beside it, so no flag waits for the choice. The poison test compares
  // registered flags, a cycle after the lookup result, so a row taken in the cycle in which its
  // lookup returns an earlier claim is counted through taken as well.
  always_ff @(posedge clk) begin
    if (!rst_n || seed_valid)
      taken <= '0;
    else
      taken <= expand_take ? expand_first : '0;
  end

  always_ff @(posedge clk) begin
    taken_claimed <= expand_claimed;
    taken_probe   <= expand_probe;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seed_valid)
      poisoned <= 1'b0;
    else if (|(foreign & (expanded_claimed | expanded_near | (taken & {ROWS{!taken_probe}}))))
      poisoned <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classified       <= '0;
      requested        <= '0;
      claimed          <= '0;
      foreign          <= '0;
      candidate        <= '0;
      expanded_claimed <= '0;
      expanded_near    <= '0;
      expanded_probe   <= '0;
      written          <= '0;
    end else if (seed_valid) begin
      classified       <= 32'd1;
      requested        <= 32'd1;
      claimed          <= 32'd1;
      foreign          <= '0;
      candidate        <= '0;
      expanded_claimed <= {31'd0, seed_expanded};
      expanded_near    <= '0;
      expanded_probe   <= '0;
      written          <= '0;
    end else begin
      // A single insert is a claim or a candidate whose state is already known
      classified <= (classified & ~new_row) | row_single | classify_done;
      requested  <= (requested & ~new_row) | row_single | classify_issue;
      claimed    <= (claimed & ~new_row) | (row_single & {ROWS{single_claimed}}) |
                    (promote ? candidate : '0) | (classify_candidate & {ROWS{claim_found}});
      foreign    <= (foreign & ~new_row) | classify_foreign;
      candidate  <= promote ? '0 : ((candidate & ~new_row) | (row_single & {ROWS{!single_claimed}}) |
                                    (classify_candidate & {ROWS{!claim_found}}));
      if (retract)
        written <= written & ~(claim_take ? claim_first : '0);
      else
        written <= (written & ~new_row) | (row_single & {ROWS{compact_move}}) |
                   (claim_take ? claim_first : '0);
      expanded_claimed <= (expanded_claimed & ~new_row) |
                          (taken & {ROWS{taken_claimed && !taken_probe}});
      expanded_near    <= (expanded_near & ~new_row) |
                          (taken & {ROWS{!taken_claimed && !taken_probe}});
      expanded_probe   <= (expanded_probe & ~new_row & ~{ROWS{probe_clear}}) |
                          (taken & {ROWS{taken_probe}});
    end
  end

  assign foreign_found = |classify_foreign;
  assign busy          = allocate_valid || (|lane_valid) || compacting;
  assign unsettled     = |(occupied & ~classified);
  assign pending       = (|(near_next & ~near)) || (|early_candidate) || direct_request;
  assign candidates    = |(occupied & candidate);

endmodule
