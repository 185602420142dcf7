`timescale 1ns/1ps

module osd_top_tb;

  localparam int BEAT_SLOTS = 400001;      // count word plus beats of the largest case
  localparam int RECORD_SLOTS = 400001;
  localparam int WINDOW_SLOTS = 8192;
  localparam int REACH_SLOTS = 64;
  localparam int OPEN_SLOTS = 16;          // windows in flight, far above the four allowed
  localparam int RESET_CYCLES = 16;        // the specification's minimum
  localparam int RESET_LATENCY = 3;        // edges of reset before the ports must be quiet
  localparam int RELEASE_CYCLES = 8;
  localparam int ACCESS_WAIT = 100;        // longest wait for the first beat after reset
  localparam int RESET_WINDOWS = 1;        // windows before and after the reset of test reset_alone
  localparam int IDLE_CYCLES = 50;
  localparam int SCAN_CYCLES = 200;
  localparam int STALL_LIMIT = 40000;      // an oversized search runs to its fixed point with nothing on the ports
  localparam int HOLD_MIN = 600;           // output stall, long enough to fill both slots of every partition
  localparam int HOLD_SPREAD = 901;
  localparam int HOLD_WAIT = 10000;        // longest wait for a result before the hold of test reset_mid starts
  localparam int SCAN_WIDTH = 176;
  localparam int OPEN_WINDOWS = 4;         // grown windows without their end beats
  localparam int OPEN_QUIET = 3000;        // input stall taken as the window limit
  localparam int FILL_HOLD = 1500;         // output stall that fills every partition
  localparam int FILL_LIMIT = 3000;        // longest wait for the second window of a pair while the output is held
  localparam int REFILL_WINDOWS = 3;       // windows of test hold_fill after its reset
  localparam int TABLE_SHIFT_CYCLES = 300; // above the longest chain, so every chain is loaded whole
  localparam int PACKET_SHIFT_CYCLES = 100;
  localparam int PACKET_DELAY_MAX = 30;    // cycles from a held packet to its reset or shift
  localparam int SCAN_RANDOM = 0;
  localparam int SCAN_ONES = 1;
  localparam int SCAN_ZEROS = 2;
  localparam int SCAN_ALTERNATING = 3;
  localparam int SCAN_BY_CHAIN = 4;
  localparam real RATE_LIMIT = 17.2;       // clusters per 1,000 cycles, the figure given before the revised grower

  // DUT PORTS
  logic                  core_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic                  in_ready;
  logic                  in_last = 1'b0;
  logic [127:0]          in_data = '0;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic                  out_last;
  logic [63:0]           out_data;
  logic                  scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  osd_top dut (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_last  (in_last),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last (out_last),
    .out_data (out_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CASE DATA
  logic [131:0] beats [0:BEAT_SLOTS-1];
  logic [63:0]  records [0:RECORD_SLOTS-1];
  int           beat_count = 0;
  int           record_count = 0;

  int window_total = 0;
  int config_end = 0;
  int window_first_beat [0:WINDOW_SLOTS-1];
  int window_last_beat [0:WINDOW_SLOTS-1];
  int window_first_record [0:WINDOW_SLOTS-1];
  int window_end_record [0:WINDOW_SLOTS-1];
  int reach_total = 0;
  int reach_beat [0:REACH_SLOTS-1];
  logic [32:0] fault_row [0:4095];         // detector slots of each fault, from the configuration

  string test_name = "";
  string then_name = "";
  string case_name = "";
  int    seed = 1;
  real   period_ns = 1.111;

  // RUN CONTROL
  int          reset_left = 0;              // cycles of rst_n = 0 still to drive
  bit          restart_pending = 1'b0;
  int          restart_from [$];
  int          restart_to [$];
  int          segment_from [$];
  int          segment_to [$];
  int          drive_index = 0;
  int          drive_stop = 0;
  int          gap_percent = 0;
  int          ready_percent = 100;
  int          hold_left = 0;               // cycles of out_ready = 0 still to drive
  int          scan_left = 0;
  int          scan_pattern = SCAN_RANDOM;
  bit          reset_after_scan = 1'b0;     // rst_n falls in the cycle in which scan_en falls
  int          rewrite_row = -1;            // detector row emptied before the last window of test shift_tables
  int          reset_at_beat = -1;          // rst_n falls in the cycle after the beat before this one moves
  int          reset_drive_index = -1;      // input beat offered when rst_n last fell
  int unsigned random_state = 32'h1234_5678;

  // Reset or shift behind a packet, counted from the move of its last beat, or from its first
  // presentation if the port does not take it. A packet whose header has moved gets a while for
  // the rest before the count starts.
  int          arm_first = -1;
  int          arm_last = -1;
  int          arm_delay = 0;
  bit          arm_shift = 1'b0;
  bit          arm_header = 1'b0;
  bit          arm_moved = 1'b0;
  int          arm_count = -1;

  // MONITOR STATE
  int          cycle = 0;
  bit          failed = 1'b0;
  int          low_count = 0;
  int          high_count = 0;
  bit          last_in_taken = 1'b0;
  bit          scan_seen = 1'b0;
  int          reset_acts = 0;
  int          last_progress = 0;
  int          cycle_limit = 1000000;
  int          window_base = 0;             // case window that the DUT numbers 0 after the last reset
  int          windows_sent = 0;
  int          next_end = 0;
  int          beats_taken = 0;
  int          first_taken_after_release = -1;
  int          release_cycle = -1;
  int          reset_length = 0;
  int          corrections_seen = 0;
  int          end_beats_seen = 0;
  bit          hold_pending = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;
  bit [4095:0] toggles [0:OPEN_SLOTS-1];
  longint      measure_clusters = 0;
  int          measure_start = -1;
  int          measure_end = -1;
  int          first_end = -1;
  longint      first_clusters = 0;
  int          holds_done = 0;
  int          holds_waiting = 0;
  longint      hold_cycles = 0;
  int          open_worst = 0;
  int          open_excess = 0;             // syndrome packets and input stops off the window limit
  bit          open_counting = 1'b0;
  bit          review = 1'b0;
  int          review_failures = 0;
  bit          ready_strict = 1'b0;         // in_ready must be 0 in every cycle of reset after the first
  bit          ready_loose = 1'b0;          // +ready_strict=0 leaves that to the other checks

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Only the first failure is reported, because $finish ends the run at the end of this time step
  task automatic fail(string reason);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    failed = 1'b1;
    $finish;
  endtask

  // CLOCK
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, so the monitor and the DUT sample the same values.
  always @(negedge core_clk) begin
    bit pending;
    logic [191:0] scan_random;

    if (in_valid && last_in_taken)
      drive_index = drive_index + 1;

    // Resets that follow an input beat, a packet or a shift
    if (reset_at_beat >= 0 && drive_index == reset_at_beat) begin
      reset_left = RESET_CYCLES;
      reset_at_beat = -1;
    end
    if (arm_first >= 0) begin
      if (!arm_moved && drive_index > arm_last) begin
        arm_moved = 1'b1;
        arm_count = arm_delay;
      end else if (!arm_header && drive_index > arm_first) begin
        arm_header = 1'b1;
        arm_count = PACKET_DELAY_MAX + arm_delay;
      end
      if (arm_count == 0) begin
        if (arm_shift) begin
          scan_left = PACKET_SHIFT_CYCLES;
          reset_after_scan = 1'b1;
        end else begin
          reset_left = RESET_CYCLES;
        end
        arm_first = -1;
        arm_count = -1;
      end else if (arm_count > 0) begin
        arm_count = arm_count - 1;
      end
    end
    if (reset_after_scan && scan_left == 0) begin
      reset_left = RESET_CYCLES;
      reset_after_scan = 1'b0;
    end

    if (reset_left > 0) begin
      if (rst_n)
        reset_drive_index = drive_index;
      rst_n = 1'b0;
      reset_left = reset_left - 1;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      if (restart_pending) begin
        in_valid = 1'b0;
        drive_index = 0;
        drive_stop = 0;
        segment_from = restart_from;
        segment_to = restart_to;
        restart_pending = 1'b0;
      end
    end

    pending = in_valid && !last_in_taken;
    if (!pending) begin
      if (drive_index >= drive_stop && segment_from.size() > 0) begin
        drive_index = segment_from.pop_front();
        drive_stop = segment_to.pop_front();
      end
      if (drive_index < drive_stop && (gap_percent == 0 || random_below(100) >= gap_percent)) begin
        in_valid = 1'b1;
        in_last = beats[drive_index][128];
        in_data = beats[drive_index][127:0];
        if (drive_index == arm_first && !arm_moved && arm_count < 0)
          arm_count = arm_delay;
      end else begin
        in_valid = 1'b0;
        in_last = 1'b0;
        in_data = '0;
      end
    end

    if (ready_percent >= 100)
      out_ready = 1'b1;
    else
      out_ready = random_below(100) < ready_percent;
    if (hold_left > 0) begin
      out_ready = 1'b0;
      hold_left = hold_left - 1;
    end

    if (scan_left > 0) begin
      scan_en = 1'b1;
      for (int word = 0; word < 6; word++)
        scan_random[32*word +: 32] = next_random();
      case (scan_pattern)
        SCAN_ONES:        scan_in = '1;
        SCAN_ZEROS:       scan_in = '0;
        SCAN_ALTERNATING: scan_in = {SCAN_WIDTH{scan_left[0]}};
        SCAN_BY_CHAIN:    for (int chain = 0; chain < SCAN_WIDTH; chain++)
                            scan_in[chain] = (chain % 4 == 0) ? 1'b1 : (chain % 4 == 1) ? 1'b0 : scan_left[chain % 4 - 2];
        default:          scan_in = scan_random[SCAN_WIDTH-1:0];
      endcase
      scan_left = scan_left - 1;
    end else begin
      scan_en = 1'b0;
      scan_in = '0;
    end
  end

  // OUTPUT CHECKS
  function automatic int open_window(int number);
    for (int window = next_end; window < windows_sent; window++)
      if ((window - window_base) % 256 == number)
        return window;
    return -1;
  endfunction

  task automatic take_correction(logic [63:0] data);
    int window;
    logic [3:0] valid;
    window = open_window(int'(data[59:52]));
    if (window < 0)
      fail($sformatf("correction beat for window number %0d, which is not open (next end beat %0d, windows sent %0d)",
                     data[59:52], next_end, windows_sent));
    if (window - next_end >= OPEN_SLOTS)
      fail($sformatf("correction beat for window %0d while window %0d is still open", window, next_end));
    valid = data[51:48];
    if (valid != 4'b0000 && valid != 4'b0001 && valid != 4'b0011 && valid != 4'b0111 && valid != 4'b1111)
      fail($sformatf("correction beat valid bits %b not packed from index 0", valid));
    for (int slot = 0; slot < 4; slot++) begin
      if (valid[slot]) begin
        toggles[window % OPEN_SLOTS][data[12*slot +: 12]] ^= 1'b1;
        corrections_seen++;
      end
    end
  endtask

  // REVIEW CHECKS
  // A review window passes when its correction has the window's syndrome, whatever the cluster counts.
  function automatic bit [1023:0] window_syndrome(int window);
    bit [1023:0] flipped;
    for (int k = 0; k < 8; k++)
      flipped[128*k +: 128] = beats[window_last_beat[window] - 7 + k][127:0];
    return flipped;
  endfunction

  function automatic bit [1023:0] syndrome_of(bit [4095:0] faults);
    bit [1023:0] flipped;
    flipped = '0;
    for (int fault = 0; fault < 4096; fault++)
      if (faults[fault])
        for (int slot = 0; slot < 3; slot++)
          if (fault_row[fault][11*slot + 10])
            flipped[fault_row[fault][11*slot +: 10]] ^= 1'b1;
    return flipped;
  endfunction

  function automatic string fault_list(bit [4095:0] faults);
    string text;
    text = "";
    for (int fault = 0; fault < 4096; fault++)
      if (faults[fault])
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", fault)};
    return {"{", text, "}"};
  endfunction

  function automatic string detector_list(bit [1023:0] detectors);
    string text;
    text = "";
    for (int detector = 0; detector < 1024; detector++)
      if (detectors[detector])
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", detector)};
    return {"{", text, "}"};
  endfunction

  task automatic review_end(logic [63:0] data, logic [63:0] record, bit [4095:0] expected, bit [4095:0] corrected);
    bit [1023:0] flipped;
    bit [1023:0] answered;
    bit          right;
    if (data[47:44] != record[47:44])
      fail($sformatf("window %0d end beat status %h, expected %h", next_end, data[47:44], record[47:44]));
    flipped = window_syndrome(next_end);
    answered = syndrome_of(corrected);
    right = (answered == flipped);
    $display("REVIEW window %0d %s: correction %s, injected %s; syndrome of the correction %s, window syndrome %s; end beat valid %0d oversized %0d inconsistent %0d touching %0d",
             next_end, right ? "PASS" : "FAIL", fault_list(corrected), fault_list(expected),
             detector_list(answered), detector_list(flipped), data[10:0], data[21:11], data[32:22], data[43:33]);
    if (!right)
      review_failures++;
  endtask

  task automatic take_end(logic [63:0] data);
    bit [4095:0] expected;
    logic [63:0] record;
    int slot;
    if (next_end >= windows_sent)
      fail($sformatf("end beat %h before the syndrome packet of window %0d was sent", data, next_end));
    if (next_end >= window_total)
      fail($sformatf("end beat %h beyond the case's %0d windows", data, window_total));
    if (int'(data[59:52]) != (next_end - window_base) % 256)
      fail($sformatf("end beat of window number %0d, expected window %0d (number %0d)",
                     data[59:52], next_end, (next_end - window_base) % 256));
    record = records[window_end_record[next_end]];
    record[59:52] = 8'(next_end - window_base);
    expected = '0;
    for (int index = window_first_record[next_end]; index < window_end_record[next_end]; index++)
      expected[records[index][11:0]] ^= 1'b1;
    slot = next_end % OPEN_SLOTS;
    if (review) begin
      review_end(data, record, expected, toggles[slot]);
    end else if (data[59:0] != record[59:0])
      fail($sformatf("window %0d end beat %h, expected %h (valid %0d/%0d oversized %0d/%0d inconsistent %0d/%0d touching %0d/%0d status %h/%h)",
                     next_end, data[59:0], record[59:0], data[10:0], record[10:0], data[21:11], record[21:11],
                     data[32:22], record[32:22], data[43:33], record[43:33], data[47:44], record[47:44]));
    if (!review && toggles[slot] != expected) begin
      $display("window %0d correction %s, expected %s", next_end, fault_list(toggles[slot]), fault_list(expected));
      for (int fault = 0; fault < 4096; fault++) begin
        if (toggles[slot][fault] != expected[fault]) begin
          if (expected[fault])
            fail($sformatf("window %0d: fault %0d expected in the correction set but missing", next_end, fault));
          else
            fail($sformatf("window %0d: fault %0d in the correction set but not expected", next_end, fault));
        end
      end
    end
    toggles[slot] = '0;
    measure_clusters += data[10:0];
    measure_end = cycle;
    if (next_end == 0) begin
      first_end = cycle;
      first_clusters = data[10:0];
    end
    end_beats_seen++;
    next_end++;
  endtask

  task automatic discard_windows();
    for (int slot = 0; slot < OPEN_SLOTS; slot++)
      toggles[slot] = '0;
    windows_sent = window_base;
    next_end = window_base;
    measure_clusters = 0;
    measure_start = -1;
    measure_end = -1;
    scan_seen = 1'b0;
    hold_pending = 1'b0;
    reset_acts++;
  endtask

  // MONITOR
  always @(posedge core_clk) begin
    bit quiet;
    bit in_taken;
    bit window_closed;

    cycle = cycle + 1;

    if (!rst_n) begin
      low_count = low_count + 1;
      high_count = 0;
      if (low_count == RESET_LATENCY + 1)
        discard_windows();
    end else begin
      if (low_count > 0) begin
        release_cycle = cycle;
        reset_length = low_count;
        first_taken_after_release = -1;
        if (low_count != RESET_CYCLES)
          fail($sformatf("bench drove rst_n low for %0d cycles instead of %0d", low_count, RESET_CYCLES));
      end
      low_count = 0;
      high_count = high_count + 1;
    end

    if (scan_en)
      scan_seen = 1'b1;

    // A shift puts chain bits on both ports, so reset's quiet cycles are judged only outside it
    quiet = !scan_en && ((!rst_n && low_count > RESET_LATENCY) || (rst_n && high_count <= RELEASE_CYCLES));
    if (ready_strict && !rst_n && !scan_en && in_ready && low_count > 1)
      fail($sformatf("in_ready is 1 in cycle %0d of reset, with in_valid %0d", low_count, in_valid));
    if (quiet && in_ready)
      fail($sformatf("in_ready is 1 in cycle %0d %s reset", rst_n ? high_count : low_count, rst_n ? "after" : "of"));
    if (quiet && out_valid)
      fail($sformatf("out_valid is 1 in cycle %0d %s reset", rst_n ? high_count : low_count, rst_n ? "after" : "of"));

    // Nothing moves while scan_en is 1, because in_ready is then a chain's bit on a netlist
    in_taken = in_valid && in_ready && !scan_en;
    window_closed = 1'b0;
    if (in_taken) begin
      beats_taken++;
      last_progress = cycle;
      if (first_taken_after_release < 0)
        first_taken_after_release = cycle;
      if (window_total > 0 && drive_index == window_first_beat[0] && measure_start < 0)
        measure_start = cycle;
      if (windows_sent < window_total && drive_index == window_last_beat[windows_sent]) begin
        windows_sent++;
        window_closed = 1'b1;
      end
    end
    last_in_taken = in_taken;

    if (!scan_seen) begin
      if (hold_pending && rst_n) begin
        if (!out_valid)
          fail("out_valid dropped while out_ready was 0");
        if (out_data != held_data || out_last != held_last)
          fail($sformatf("out_data changed from %h to %h while out_ready was 0", held_data, out_data));
      end
      hold_pending = out_valid && !out_ready;
      held_data = out_data;
      held_last = out_last;

      if (out_valid && out_ready) begin
        last_progress = cycle;
        if (out_data[63:60] != 4'h0)
          fail($sformatf("output beat %h has bits 63:60 set", out_data));
        if (out_last)
          take_end(out_data);
        else
          take_correction(out_data);
      end
    end

    // An end beat that leaves in this cycle already counts as sent
    if (window_closed && !scan_seen) begin
      if (windows_sent - next_end > open_worst)
        open_worst = windows_sent - next_end;
      if (windows_sent - next_end > OPEN_WINDOWS) begin
        $display("syndrome packet of window %0d taken in cycle %0d while windows %0d to %0d have not sent their end beats",
                 windows_sent - 1, cycle, next_end, windows_sent - 2);
        open_excess++;
        if (!open_counting)
          fail("syndrome packet taken beyond the window limit");
      end
    end

    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles (input beat %0d of %0d, end beats %0d of %0d)",
                     STALL_LIMIT, drive_index, beat_count, next_end, window_total));
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles (input beat %0d of %0d, end beats %0d of %0d)",
                     cycle_limit, drive_index, beat_count, next_end, window_total));
  end

  // CASE LOADING
  task automatic load_case();
    string in_path;
    string expect_path;
    int file;
    int segment_start;
    int window;
    int index;

    config_end = 0;
    window_total = 0;
    reach_total = 0;
    review = 1'b0;
    for (int fault = 0; fault < 4096; fault++)
      fault_row[fault] = '0;

    in_path = {"tests/cases/top/", case_name, ".in.hex"};
    expect_path = {"tests/cases/top/", case_name, ".expect.hex"};
    file = $fopen(in_path, "r");
    if (file == 0) begin
      fail({"cannot open ", in_path});
      return;
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      fail({"cannot open ", expect_path});
      return;
    end
    $fclose(file);

    $readmemh(in_path, beats);
    $readmemh(expect_path, records);
    beat_count = int'(beats[0][31:0]);
    record_count = int'(records[0][31:0]);
    if (beat_count < 1 || beat_count >= BEAT_SLOTS) begin
      fail($sformatf("%s holds %0d beats, the bench takes 1 to %0d", in_path, beat_count, BEAT_SLOTS - 1));
      return;
    end
    if (record_count < 1 || record_count >= RECORD_SLOTS) begin
      fail($sformatf("%s holds %0d records, the bench takes 1 to %0d", expect_path, record_count, RECORD_SLOTS - 1));
      return;
    end

    // Packets are delimited by in_last, as the ingress sees them
    index = 1;
    segment_start = 0;
    while (index <= beat_count) begin
      int start;
      int length;
      logic [3:0] kind;
      start = index;
      kind = beats[index][127:124];
      while (index < beat_count && !beats[index][128])
        index++;
      length = index - start + 1;
      if (config_end == 0 && (kind == 4'd4 || kind == 4'd5)) begin
        config_end = start;
        segment_start = start;
      end
      if (config_end == 0 && kind == 4'd3 && length == 1 && !beats[start][59])
        fault_row[beats[start][11:0]] = beats[start][48:16];
      if (config_end == 0 && kind == 4'd1 && length == 1) begin
        if (reach_total >= REACH_SLOTS) begin
          fail("too many reach packets in the configuration");
          return;
        end
        reach_beat[reach_total] = start;
        reach_total++;
      end
      if (config_end != 0 && kind == 4'd5 && length == 9 && beats[index][128]) begin
        if (window_total >= WINDOW_SLOTS) begin
          fail("too many windows in the case");
          return;
        end
        window_first_beat[window_total] = segment_start;
        window_last_beat[window_total] = index;
        window_total++;
        segment_start = index + 1;
      end
      index++;
    end
    if (config_end == 0)
      config_end = beat_count + 1;

    window = 0;
    window_first_record[0] = 1;
    for (index = 1; index <= record_count; index++) begin
      case (records[index][63:60])
        4'd1: ;
        4'd2: begin
          if (window >= WINDOW_SLOTS) begin
            fail("too many windows in the expected results");
            return;
          end
          window_end_record[window] = index;
          window++;
          if (window < WINDOW_SLOTS)
            window_first_record[window] = index + 1;
        end
        default: begin
          fail($sformatf("expected record %0d has unknown kind %0d", index, records[index][63:60]));
          return;
        end
      endcase
    end
    if (window != window_total) begin
      fail($sformatf("case %s: %0d windows in the input but %0d end records", case_name, window_total, window));
      return;
    end

    $display("case %s: %0d beats, %0d windows, configuration %0d beats, %0d expected records",
             case_name, beat_count, window_total, config_end - 1, record_count);
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic send(int from, int to);
    segment_from.push_back(from);
    segment_to.push_back(to);
  endtask

  task automatic wait_sent();
    while (segment_from.size() > 0 || drive_index < drive_stop || in_valid)
      @(posedge core_clk);
  endtask

  task automatic wait_windows(int count);
    while (next_end < count)
      @(posedge core_clk);
  endtask

  task automatic wait_reset(int acts);
    while (reset_acts == acts || !rst_n)
      @(posedge core_clk);
  endtask

  // rst_n starts at 0, so the first edge is already in reset at power-up
  task automatic reset_and_wait();
    int acts;
    acts = reset_acts;
    reset_left = (cycle == 0 && !rst_n) ? RESET_CYCLES - 1 : RESET_CYCLES;
    wait_reset(acts);
  endtask

  // Windows that a test leaves out or that a reset discarded. The DUT numbers window FIRST as
  // FIRST - BASE.
  task automatic renumber(int first, int base);
    windows_sent = first;
    next_end = first;
    window_base = base;
  endtask

  // The beat offered in the first cycle after reset must move in the first cycle that in_ready may be 1
  task automatic check_access(string after);
    int taken;

    // reset_and_wait can return in the edge that releases reset, before the monitor has cleared the
    // figures of the previous reset, so one edge goes by first
    @(posedge core_clk);
    for (int tick = 0; tick < ACCESS_WAIT && first_taken_after_release < 0; tick++)
      @(posedge core_clk);
    if (first_taken_after_release < 0)
      fail($sformatf("%s: no input beat taken within %0d cycles", after, ACCESS_WAIT));
    taken = first_taken_after_release - release_cycle + 1;
    if (taken != RELEASE_CYCLES + 1)
      fail($sformatf("%s: first input beat taken in cycle %0d after rst_n rose, expected cycle %0d",
                     after, taken, RELEASE_CYCLES + 1));
    $display("%s of %0d cycles: first input beat taken in cycle %0d after rst_n rose", after, reset_length, taken);
  endtask

  task automatic restart_after_reset(int from, int to);
    restart_from.delete();
    restart_to.delete();
    restart_from.push_back(from);
    restart_to.push_back(to);
    restart_pending = 1'b1;
  endtask

  task automatic hold_output(int count);
    hold_left = count;
    while (hold_left > 0)
      @(posedge core_clk);
    holds_done++;
    hold_cycles += count;
    if (out_valid)
      holds_waiting++;
  endtask

  // The reach register returns to 2 at reset, so its packets go ahead of the windows. The DUT
  // numbers window FIRST as window 0 after the reset.
  task automatic restart_without_tables(int to, int first = 0);
    restart_from.delete();
    restart_to.delete();
    for (int reach = 0; reach < reach_total; reach++) begin
      restart_from.push_back(reach_beat[reach]);
      restart_to.push_back(reach_beat[reach] + 1);
    end
    restart_from.push_back(window_first_beat[first]);
    restart_to.push_back(to);
    restart_pending = 1'b1;
    window_base = first;
  endtask

  task automatic finish_run(int windows);
    wait_sent();
    wait_windows(windows);
    wait_cycles(200);
    if (next_end != windows)
      fail($sformatf("%0d end beats after the last window, expected %0d", next_end, windows));
    $display("%0d input beats taken, %0d end beats and %0d correction indices checked",
             beats_taken, end_beats_seen, corrections_seen);
  endtask

  task automatic print_rate(string figure, real limit = 0.0);
    real rate;
    if (measure_start < 0 || measure_end <= measure_start)
      fail("no measured windows");
    rate = 1000.0 * measure_clusters / (measure_end - measure_start);
    $display("%0d valid clusters in %0d windows over %0d cycles", measure_clusters, window_total,
             measure_end - measure_start);
    if (window_total > 1)
      $display("%.1f clusters per 1,000 cycles between the end beats of the first and last windows",
               1000.0 * (measure_clusters - first_clusters) / (measure_end - first_end));
    $display("FIGURE %s %.1f", figure, rate);
    if (rate < limit)
      fail($sformatf("%.2f clusters per 1,000 cycles, under the limit of %.1f", rate, limit));
  endtask

  // TESTS
  task automatic run_stream();
    reset_and_wait();
    send(1, beat_count + 1);
    finish_run(window_total);
  endtask

  task automatic wait_in_window(int window);
    int beat;
    beat = window_first_beat[window] + random_below(window_last_beat[window] - window_first_beat[window] + 1);
    while (drive_index < beat)
      @(posedge core_clk);
  endtask

  // The partitions' results cannot leave during a hold, so every partition fills both slots and loads its next cluster from its SRAM on release
  task automatic run_held_stream(int windows, int reset_window);
    int stop;
    stop = window_last_beat[windows - 1] + 1;
    reset_and_wait();
    send(1, stop);
    for (int window = 0; window < windows; window++) begin
      wait_in_window(window);
      if (window == reset_window)
        break;
      hold_output(HOLD_MIN + random_below(HOLD_SPREAD));
    end

    // Reset while held
    if (reset_window < windows) begin
      bit waiting;
      hold_left = STALL_LIMIT;
      wait_cycles(HOLD_MIN + random_below(HOLD_SPREAD));
      waiting = out_valid;
      $display("reset at input beat %0d with out_ready held at 0 and out_valid %0d, %0d end beats before it",
               drive_index, waiting, next_end);
      restart_without_tables(stop);
      reset_and_wait();
      hold_left = 0;
      for (int window = 0; window < windows; window++) begin
        wait_in_window(window);
        hold_output(HOLD_MIN + random_below(HOLD_SPREAD));
      end
    end

    $display("out_ready held at 0 %0d times for %0d cycles in all, %0d of them ending with a beat waiting",
             holds_done, hold_cycles, holds_waiting);
    finish_run(windows);
  endtask

  // First of the case's closing windows without a valid cluster
  function automatic int idle_from();
    int window;
    window = window_total;
    while (window > 0 && records[window_end_record[window - 1]][10:0] == 0)
      window--;
    return window;
  endfunction

  // The output is held until the input stops, which must be at the window limit, then opened briefly
  task automatic run_open_windows(int first);
    int stalls;
    int open_cycles;
    send(window_first_beat[first], beat_count + 1);
    stalls = 0;
    open_counting = 1'b1;
    while (windows_sent < window_total) begin
      hold_left = STALL_LIMIT;
      while (windows_sent < window_total && cycle - last_progress < OPEN_QUIET)
        @(posedge core_clk);
      if (windows_sent >= window_total)
        break;
      $display("input stopped at beat %0d with %0d windows open", drive_index, windows_sent - next_end);
      if (windows_sent - next_end != OPEN_WINDOWS)
        open_excess++;
      stalls++;
      open_cycles = 1 + random_below(60);
      hold_left = 0;
      wait_cycles(open_cycles);
    end
    hold_left = 0;
    finish_run(window_total);
    $display("input stopped %0d times with out_ready held at 0, at most %0d windows open", stalls, open_worst);
    if (open_excess > 0)
      fail($sformatf("%0d syndrome packets or input stops away from the limit of %0d open windows", open_excess, OPEN_WINDOWS));
  endtask

  task automatic send_held(int window);
    send(window_first_beat[window], window_last_beat[window] + 1);
    while (windows_sent <= window)
      @(posedge core_clk);
    hold_output(FILL_HOLD);
    wait_windows(window + 1);
  endtask

  // The window's clusters need a second slot in every partition, and only then can the next
  // syndrome packet be taken while the output is still held. The clusters of the next window are
  // dispatched while earlier results still wait.
  task automatic send_fill_pair(int window);
    send(window_first_beat[window], window_last_beat[window + 1] + 1);
    while (windows_sent <= window)
      @(posedge core_clk);
    hold_left = STALL_LIMIT;
    for (int tick = 0; tick < FILL_LIMIT && windows_sent < window + 2; tick++)
      @(posedge core_clk);
    if (windows_sent < window + 2)
      fail($sformatf("syndrome packet of window %0d not taken within %0d cycles of out_ready held at 0",
                     window + 1, FILL_LIMIT));
    hold_left = 0;
    wait_windows(window + 2);
  endtask

  // Each window starts on idle partitions and its output is held while its clusters fill them,
  // except that the second window of a pair follows the first at once. The last three windows
  // follow a reset, and the first of them gives each partition one cluster, so that every
  // partition takes the first patch of the last pair into slot 1.
  task automatic run_hold_fill();
    int reset_window;
    reset_window = window_total - REFILL_WINDOWS;
    reset_and_wait();
    send(1, window_first_beat[0]);
    for (int window = 0; window < reset_window - 2; window++)
      send_held(window);
    send_fill_pair(reset_window - 2);
    finish_run(reset_window);

    // Reset, and the restart itself sends no window
    restart_without_tables(window_first_beat[reset_window], reset_window);
    reset_and_wait();
    last_progress = cycle;
    send_held(reset_window);
    send_fill_pair(reset_window + 1);
    $display("out_ready held at 0 for %0d cycles after each syndrome packet, and from windows %0d and %0d until the next one was taken",
             FILL_HOLD, reset_window - 2, reset_window + 1);
    finish_run(window_total);
  endtask

  task automatic run_label_reuse();
    int cut;
    int window;
    window = window_total > 3 ? 3 : window_total - 1;
    cut = (window_first_beat[window] + window_last_beat[window]) / 2;
    reset_and_wait();
    send(1, beat_count + 1);
    while (drive_index < cut)
      @(posedge core_clk);
    $display("reset at input beat %0d, %0d end beats before it", drive_index, next_end);
    restart_after_reset(1, beat_count + 1);
    reset_and_wait();
    finish_run(window_total);
  endtask

  task automatic run_scan_shift();
    reset_and_wait();
    send(1, window_last_beat[0] + 1);
    finish_run(1);
    scan_left = SCAN_CYCLES;
    wait_cycles(SCAN_CYCLES + 2);

    // Scan shift leaves the flops at random values, so a reset follows. The tables must survive both.
    restart_without_tables(window_last_beat[0] + 1);
    reset_and_wait();
    $display("scan_en held at 1 for %0d cycles, then reset and window 0 again without the tables", SCAN_CYCLES);
    last_progress = cycle;
    finish_run(1);
  endtask

  task automatic run_reset_mid();
    int first;
    int last;
    int cut;
    int extra;
    int hold;
    bit waiting;
    first = config_end - 100;
    last = window_total > 3 ? window_last_beat[2] : beat_count;
    cut = first + random_below(last - first + 1);
    extra = random_below(600);
    gap_percent = random_below(50);
    ready_percent = 30 + random_below(70);
    reset_and_wait();
    send(1, beat_count + 1);
    while (drive_index < cut)
      @(posedge core_clk);
    wait_cycles(extra);

    // Reset arrives while out_ready is 0, so results wait in the collector and in every full partition
    hold = HOLD_MIN + random_below(HOLD_SPREAD);
    hold_left = STALL_LIMIT;
    for (int tick = 0; tick < HOLD_WAIT && !out_valid; tick++)
      @(posedge core_clk);
    wait_cycles(hold);
    waiting = out_valid;
    $display("seed %0d: reset at input beat %0d with %0d%% input gaps and out_ready %0d%%, %0d end beats before it",
             seed, drive_index, gap_percent, ready_percent, next_end);
    $display("out_ready held at 0 for %0d cycles after the first waiting beat, out_valid %0d at the reset", hold, waiting);
    gap_percent = 0;
    restart_after_reset(1, window_last_beat[0] + 1);
    reset_and_wait();
    hold_left = 0;
    check_access("reset in mid-traffic");
    finish_run(1);
  endtask

  // The first reset starts from whatever state the simulator gives, with a beat offered throughout.
  // The second follows a reach write with every port idle, and the reach must be back at 2.
  task automatic run_reset_alone();
    int windows;
    int stop;
    windows = window_total < RESET_WINDOWS ? window_total : RESET_WINDOWS;
    if (windows < 1 || reach_total > 0)
      fail($sformatf("case %s needs a window and no reach packet in its configuration", case_name));
    stop = window_last_beat[windows - 1] + 1;

    // Start state, before the first edge
    #(period_ns / 10.0);
    $display("start state: in_ready %b, out_valid %b, out_data %h", in_ready, out_valid, out_data);

    // Power-up reset with beat 1 held
    send(1, stop);
    restart_after_reset(1, stop);
    reset_and_wait();
    check_access("power-up reset");
    finish_run(windows);

    // Reach 1, then idle ports
    beats[beat_count + 1] = {3'b000, 1'b1, 4'd1, 122'd0, 2'd1};
    send(beat_count + 1, beat_count + 2);
    wait_sent();
    wait_cycles(IDLE_CYCLES);

    // Reset alone, then the windows again without tables or reach packet
    restart_without_tables(stop);
    reset_and_wait();
    check_access("reset alone");
    last_progress = cycle;
    finish_run(windows);
    $display("window 0%s answered again after the reset, with the reach back at 2",
             windows > 1 ? $sformatf(" to %0d", windows - 1) : "");
  endtask

  // A fault-row packet is offered in the cycle in which rst_n falls, right behind the last beat of
  // a syndrome packet. It must be written, whether it moves in that cycle or waits out the reset.
  task automatic run_reset_edge();
    reset_and_wait();
    send(1, config_end);
    wait_sent();
    ready_strict = !ready_loose;
    for (int window = 0; window + 1 < window_total; window += 2) begin
      int packet;
      int offered;
      int acts;
      packet = window_last_beat[window] + 1;
      if (beats[packet][127:124] == 4'd1)
        packet++;
      offered = (beats[packet][127:124] == 4'd2) ? packet + 1 : packet;
      renumber(window, window == 0 ? 0 : window - 1);
      acts = reset_acts;
      reset_at_beat = offered;
      send(window_first_beat[window], offered + 1);
      wait_reset(acts);
      renumber(window + 1, window + 1);
      if (offered > packet)
        $display("reset in the cycle after the header of window %0d's detector-row packet, with the payload for detector %0d offered",
                 window, beats[packet][9:0]);
      else
        $display("reset in the cycle after the %s packet of window %0d, with the row of fault %0d offered",
                 beats[packet - 1][127:124] == 4'd1 ? "reach" : "syndrome", window, beats[packet][11:0]);
      send(offered + 1, window_last_beat[window + 1] + 1);
      check_access("reset with a packet offered in its first cycle");
      wait_sent();
      wait_windows(window + 2);
    end
    finish_run(window_total);
  endtask

  // Each trial of the case is a long window, a configuration packet right behind it, the window
  // that the packet changes and, after a detector-row packet, the same window with the row as it
  // was. A reset or a shift and a reset follow the packet. A packet whose last beat has moved
  // must be written, one that has not moved is offered again after the reset, and one cut after
  // its header is dropped, its payload beat then arriving alone.
  task automatic run_config_reset();
    int window;
    int trial;
    window = 0;
    trial = 0;
    reset_and_wait();
    send(1, config_end);
    wait_sent();
    ready_strict = !ready_loose;
    while (window + 1 < window_total) begin
      int packet;
      int length;
      int taken;
      int check;
      int from;
      int acts;
      string kind;
      string variant;
      packet = window_last_beat[window] + 1;
      length = (beats[packet][127:124] == 4'd2) ? 2 : 1;
      renumber(window, trial == 0 ? 0 : window - 1);
      arm_shift = (trial / 2) % 2 == 1;
      arm_delay = (trial < 4) ? 0 : (trial < 8) ? PACKET_DELAY_MAX : random_below(PACKET_DELAY_MAX + 1);
      arm_header = 1'b0;
      arm_moved = 1'b0;
      arm_count = -1;
      arm_last = packet + length - 1;
      arm_first = packet;
      acts = reset_acts;
      send(window_first_beat[window], packet + length);
      wait_reset(acts);

      taken = reset_drive_index - packet;
      check = window + 1;
      from = packet + length;
      if (length == 2 && taken == 1) begin
        check = window + 2;
        from = window_first_beat[check] + 3;
      end
      renumber(check, check);
      for (int reach = 0; reach < reach_total; reach++)
        send(reach_beat[reach], reach_beat[reach] + 1);
      send(from, window_last_beat[check] + 1);
      kind = (length == 2) ? "detector-row" : "fault-row";
      variant = arm_shift ? "shift and reset" : "reset";
      $display("trial %0d: %s packet behind window %0d, %s %0d cycles after it, %0d of its %0d beats taken before rst_n fell",
               trial, kind, window, variant, arm_delay, taken, length);
      check_access("reset behind a configuration packet");
      wait_sent();
      wait_windows(check + 1);
      window += (length == 2) ? 3 : 2;
      trial++;
    end
    finish_run(next_end);
  endtask

  // Every pattern is shifted in while the tables hold a configuration. Each shift ends in a
  // reset that starts in the cycle in which scan_en falls. A table write that a shift starts
  // stays in the table, so one window after the last shift finds any of them.
  task automatic run_shift_tables();
    int patterns [4];
    patterns = '{SCAN_ONES, SCAN_ZEROS, SCAN_ALTERNATING, SCAN_BY_CHAIN};
    reset_and_wait();
    send(1, window_last_beat[0] + 1);
    finish_run(1);
    ready_strict = !ready_loose;
    for (int shift = 0; shift < 4; shift++) begin
      int acts;
      acts = reset_acts;
      scan_pattern = patterns[shift];
      reset_after_scan = 1'b1;
      scan_left = TABLE_SHIFT_CYCLES;
      wait_reset(acts);
      last_progress = cycle;
      $display("scan_en held at 1 for %0d cycles with pattern %0d, rst_n low from the cycle in which it fell",
               TABLE_SHIFT_CYCLES, patterns[shift]);
    end
    renumber(1, 1);
    if (rewrite_row >= 0) begin
      beats[beat_count + 1] = '0;
      beats[beat_count + 1][127:124] = 4'd2;
      beats[beat_count + 1][9:0] = 10'(rewrite_row);
      beats[beat_count + 2] = '0;
      beats[beat_count + 2][128] = 1'b1;
      send(beat_count + 1, beat_count + 3);
      $display("detector row %0d emptied before window 1", rewrite_row);
    end
    send(window_first_beat[1], window_last_beat[1] + 1);
    finish_run(2);
  endtask

  task automatic run_test(string name);
    window_base = 0;
    cycle_limit = cycle + 12 * beat_count + 100000;
    case (name)
      "workload": begin
        run_stream();
        print_rate("clusters_per_kcycle", RATE_LIMIT);
      end
      "lattice_workload": begin
        run_stream();
        print_rate("lattice_clusters_per_kcycle", RATE_LIMIT);
      end
      "skewed": begin
        run_stream();
        print_rate("skewed_clusters_per_kcycle");
      end
      "window_order": begin
        int idle;
        idle = idle_from();
        if (idle < 1 || idle >= window_total)
          fail($sformatf("case %s ends in %0d windows without a valid cluster, expected 1 to %0d",
                         case_name, window_total - idle, window_total - 1));
        ready_percent = 40;
        run_held_stream(idle, idle);
        run_open_windows(idle);
      end
      "backpressure": begin
        gap_percent = 30;
        ready_percent = 50;
        run_held_stream(window_total, window_total / 2);
      end
      "label_reuse": run_label_reuse();
      "hold_fill": run_hold_fill();
      "review_oversized", "review_touching", "review_lattice", "review_chain": begin
        review = 1'b1;
        run_stream();
        if (review_failures > 0)
          fail($sformatf("%0d of %0d windows without a correction of their syndrome", review_failures, window_total));
      end
      "scan_shift": run_scan_shift();
      "shift_tables": run_shift_tables();
      "config_reset": run_config_reset();
      "reset_edge": run_reset_edge();
      "reset_mid": run_reset_mid();
      "reset_alone": run_reset_alone();
      "chain_reach", "config_limits", "random", "touching", "touching_gaps", "earlier_claim", "probe_sides":
        run_stream();
      default: fail({"unknown test ", name});
    endcase
  endtask

  task automatic seed_random();
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
  endtask

  function automatic string default_case(string name);
    case (name)
      "backpressure", "reset_mid", "reset_alone": return "random";
      "scan_shift": return "short";
      default: return name;
    endcase
  endfunction

  // A second test (+then=NAME) runs after the first, from its own reset, on its own case unless
  // +case names one for both
  initial begin
    int strict;
    for (int slot = 0; slot < OPEN_SLOTS; slot++)
      toggles[slot] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random();
    if ($value$plusargs("ready_strict=%d", strict))
      ready_loose = (strict == 0);
    if (!$value$plusargs("rewrite_row=%d", rewrite_row))
      rewrite_row = -1;
    if (!$value$plusargs("case=%s", case_name))
      case_name = default_case(test_name);
    load_case();
    if (failed)
      wait (0);

    run_test(test_name);
    if (!failed && $value$plusargs("then=%s", then_name)) begin
      $display("test %s passed, test %s follows", test_name, then_name);
      seed_random();
      if (!$test$plusargs("case=") && default_case(then_name) != case_name) begin
        case_name = default_case(then_name);
        load_case();
      end
      if (!failed)
        run_test(then_name);
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
