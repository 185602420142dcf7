`timescale 1ns/1ps

module osd_part_tb;

  localparam int BEAT_SLOTS = 200001;      // count word plus beats of the largest case
  localparam int RECORD_SLOTS = 200001;
  localparam int CLUSTER_SLOTS = 16384;
  localparam int ROWS = 32;
  localparam int FULL_BEATS = 32;
  localparam int SOLVE_LIMIT = 4 * ROWS;
  localparam int ACK_LIMIT = 4;            // cycles from the last beat to disp_ack
  localparam int RESET_CYCLES = 16;        // the specification's minimum
  localparam int RESET_LATENCY = 2;        // edges of reset before the ports must be quiet
  localparam int STALL_LIMIT = 5000;
  localparam int ACCESS_WAIT = 100;        // longest wait for the first credit and beat after reset
  localparam int RESET_CLUSTERS = 12;      // clusters before and after the reset of test reset_alone
  localparam int IDLE_CYCLES = 50;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  logic [127:0] disp_data = '0;
  logic         disp_ack;
  logic         disp_credit;
  logic         ret_valid;
  logic         ret_ready = 1'b0;
  logic         ret_last;
  logic [63:0]  ret_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  osd_part dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .disp_valid (disp_valid),
    .disp_data  (disp_data),
    .disp_ack   (disp_ack),
    .disp_credit(disp_credit),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_last   (ret_last),
    .ret_data   (ret_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CASE DATA
  logic [131:0] beats [0:BEAT_SLOTS-1];
  logic [63:0]  records [0:RECORD_SLOTS-1];
  int           beat_count = 0;
  int           record_count = 0;

  int cluster_total = 0;
  int cluster_first_beat [0:CLUSTER_SLOTS-1];
  int cluster_last_beat [0:CLUSTER_SLOTS-1];
  int cluster_first_record [0:CLUSTER_SLOTS-1];
  int cluster_end_record [0:CLUSTER_SLOTS-1];

  string test_name = "";
  string case_name = "";
  int    seed = 1;
  real   period_ns = 1.111;

  // RUN CONTROL
  int          reset_left = 0;
  int          send_next = 0;               // next cluster to send
  int          send_stop = 0;
  int          send_beat = 0;
  bit          sending = 1'b0;
  bit          abort_send = 1'b0;
  int          clusters_started = 0;
  int          gap_left = 0;
  int          gap_max = 0;
  int          ready_percent = 100;
  int unsigned random_state = 32'h1234_5678;

  // MONITOR STATE
  int          cycle = 0;
  bit          failed = 1'b0;
  int          low_count = 0;
  int          reset_acts = 0;
  int          release_cycle = -1;
  int          reset_length = 0;
  int          first_credit_after_release = -1;
  int          first_beat_after_release = -1;
  int          last_progress = 0;
  int          cycle_limit = 1000000;
  int          credits_received = 0;
  int          first_beats_seen = 0;
  int          last_beats_seen = 0;
  int          acks_received = 0;
  int          ack_worst = 0;
  int          last_beat_cycle [0:CLUSTER_SLOTS-1];
  int          result_done = 0;             // clusters whose ret_last has been seen
  int          result_beats = 0;
  bit          result_inconsistent = 1'b0;
  bit [4095:0] result_set = '0;
  int          ret_last_cycle [0:CLUSTER_SLOTS-1];
  int          indices_seen = 0;
  bit          hold_pending = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;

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
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left = reset_left - 1;
      clusters_started = 0;
    end else if (!rst_n) begin
      rst_n = 1'b1;
    end

    // A reset in mid-traffic stops the cluster being sent
    if (abort_send) begin
      sending = 1'b0;
      send_next = send_stop;
      abort_send = 1'b0;
    end

    if (sending) begin
      send_beat = send_beat + 1;
      if (send_beat > cluster_last_beat[send_next]) begin
        sending = 1'b0;
        send_next = send_next + 1;
        gap_left = gap_max > 0 ? random_below(gap_max + 1) : 0;
      end
    end else if (gap_left > 0) begin
      gap_left = gap_left - 1;
    end
    if (!sending && gap_left == 0 && rst_n && send_next < send_stop && credits_received > clusters_started) begin
      sending = 1'b1;
      send_beat = cluster_first_beat[send_next];
      clusters_started = clusters_started + 1;
    end

    if (sending) begin
      disp_valid = 1'b1;
      disp_data = beats[send_beat][127:0];
    end else begin
      disp_valid = 1'b0;
      disp_data = '0;
    end

    if (ready_percent >= 100)
      ret_ready = 1'b1;
    else
      ret_ready = random_below(100) < ready_percent;
  end

  // RESULT CHECKS
  task automatic take_result(logic [63:0] data, logic last);
    logic [3:0] valid;
    logic [7:0] label;
    bit [4095:0] expected;
    int cluster;
    int count;

    cluster = result_done;
    if (cluster >= last_beats_seen)
      fail($sformatf("result beat %h with no dispatched cluster waiting for results", data));
    if (data[63:61] != 3'b000)
      fail($sformatf("result beat %h has bits 63:61 set", data));
    label = beats[cluster_first_beat[cluster]][98:91];
    if (data[59:52] != label)
      fail($sformatf("result beat of label %0d, expected cluster %0d with label %0d (results in dispatch order)",
                     data[59:52], cluster, label));
    valid = data[51:48];
    if (valid != 4'b0000 && valid != 4'b0001 && valid != 4'b0011 && valid != 4'b0111 && valid != 4'b1111)
      fail($sformatf("result beat valid bits %b not packed from index 0", valid));
    if (result_beats > 0 && data[60] != result_inconsistent)
      fail($sformatf("cluster %0d: inconsistent bit changes between result beats", cluster));
    result_inconsistent = data[60];
    for (int slot = 0; slot < 4; slot++) begin
      if (valid[slot]) begin
        if (result_set[data[12*slot +: 12]])
          fail($sformatf("cluster %0d: fault %0d reported twice", cluster, data[12*slot +: 12]));
        result_set[data[12*slot +: 12]] = 1'b1;
        indices_seen++;
      end
    end
    result_beats++;
    if (!last)
      return;

    expected = '0;
    count = 0;
    for (int index = cluster_first_record[cluster]; index < cluster_end_record[cluster]; index++) begin
      expected[records[index][11:0]] = 1'b1;
      count++;
    end
    if (result_inconsistent != records[cluster_end_record[cluster]][0])
      fail($sformatf("cluster %0d (label %0d): inconsistent bit %0d, expected %0d", cluster, label,
                     result_inconsistent, records[cluster_end_record[cluster]][0]));
    if (result_set != expected) begin
      for (int fault = 0; fault < 4096; fault++) begin
        if (result_set[fault] != expected[fault]) begin
          if (expected[fault])
            fail($sformatf("cluster %0d (label %0d): fault %0d expected but not returned", cluster, label, fault));
          else
            fail($sformatf("cluster %0d (label %0d): fault %0d returned but not expected", cluster, label, fault));
        end
      end
    end
    if (count == 0 && result_beats != 1)
      fail($sformatf("cluster %0d (label %0d) has no correction but gave %0d result beats", cluster, label, result_beats));

    ret_last_cycle[cluster] = cycle;
    result_set = '0;
    result_beats = 0;
    result_done++;
  endtask

  task automatic discard_clusters();
    credits_received = 0;
    first_beats_seen = 0;
    last_beats_seen = 0;
    acks_received = 0;
    result_done = 0;
    result_beats = 0;
    result_set = '0;
    hold_pending = 1'b0;
    reset_acts++;
  endtask

  // MONITOR
  always @(posedge core_clk) begin
    bit quiet;

    cycle = cycle + 1;

    if (!rst_n) begin
      low_count = low_count + 1;
      if (low_count == RESET_LATENCY + 1)
        discard_clusters();
    end else begin
      if (low_count > 0) begin
        release_cycle = cycle;
        reset_length = low_count;
        first_credit_after_release = -1;
        first_beat_after_release = -1;
        if (low_count != RESET_CYCLES)
          fail($sformatf("bench drove rst_n low for %0d cycles instead of %0d", low_count, RESET_CYCLES));
      end
      low_count = 0;
    end

    quiet = !rst_n && low_count > RESET_LATENCY;
    if (quiet && disp_credit)
      fail($sformatf("disp_credit pulses in cycle %0d of reset", low_count));
    if (quiet && disp_ack)
      fail($sformatf("disp_ack pulses in cycle %0d of reset", low_count));
    if (quiet && ret_valid)
      fail($sformatf("ret_valid is 1 in cycle %0d of reset", low_count));

    // Dispatch side
    // Outputs are judged only once reset has acted, because a gate-level run
    // starts from a random state.
    if (rst_n && disp_credit) begin
      if (credits_received > first_beats_seen)
        fail("a second disp_credit while one is outstanding");
      credits_received++;
      last_progress = cycle;
      if (first_credit_after_release < 0)
        first_credit_after_release = cycle;
    end
    if (disp_valid) begin
      if (disp_data[89]) begin
        if (first_beats_seen >= credits_received)
          fail("bench sent a cluster without a credit");
        first_beats_seen++;
        if (rst_n && first_beat_after_release < 0)
          first_beat_after_release = cycle;
      end
      if (disp_data[90]) begin
        last_beat_cycle[last_beats_seen] = cycle;
        last_beats_seen++;
      end
    end
    if (rst_n && disp_ack) begin
      if (acks_received >= last_beats_seen || last_beat_cycle[acks_received] == cycle)
        fail("disp_ack before the cluster's last beat was sent");
      if (cycle - last_beat_cycle[acks_received] > ack_worst)
        ack_worst = cycle - last_beat_cycle[acks_received];
      acks_received++;
      last_progress = cycle;
    end
    if (acks_received < last_beats_seen && cycle - last_beat_cycle[acks_received] > ACK_LIMIT)
      fail($sformatf("no disp_ack within %0d cycles of cluster %0d's last beat", ACK_LIMIT, acks_received));

    // Return side
    if (hold_pending && rst_n) begin
      if (!ret_valid)
        fail("ret_valid dropped while ret_ready was 0");
      if (ret_data != held_data || ret_last != held_last)
        fail($sformatf("ret_data changed from %h to %h while ret_ready was 0", held_data, ret_data));
    end
    hold_pending = rst_n && ret_valid && !ret_ready;
    held_data = ret_data;
    held_last = ret_last;
    if (rst_n && ret_valid && ret_ready) begin
      last_progress = cycle;
      take_result(ret_data, ret_last);
    end

    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: nothing for %0d cycles (credits %0d, clusters sent %0d of %0d, results %0d)",
                     STALL_LIMIT, credits_received, last_beats_seen, send_stop, result_done));
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // CASE LOADING
  task automatic load_case();
    string disp_path;
    string expect_path;
    int file;
    int cluster;
    int index;

    disp_path = {"tests/cases/part/", case_name, ".disp.hex"};
    expect_path = {"tests/cases/part/", case_name, ".expect.hex"};
    file = $fopen(disp_path, "r");
    if (file == 0) begin
      fail({"cannot open ", disp_path});
      return;
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      fail({"cannot open ", expect_path});
      return;
    end
    $fclose(file);

    $readmemh(disp_path, beats);
    $readmemh(expect_path, records);
    beat_count = int'(beats[0][31:0]);
    record_count = int'(records[0][31:0]);
    if (beat_count < 1 || beat_count >= BEAT_SLOTS) begin
      fail($sformatf("%s holds %0d beats, the bench takes 1 to %0d", disp_path, beat_count, BEAT_SLOTS - 1));
      return;
    end
    if (record_count < 1 || record_count >= RECORD_SLOTS) begin
      fail($sformatf("%s holds %0d records, the bench takes 1 to %0d", expect_path, record_count, RECORD_SLOTS - 1));
      return;
    end

    for (index = 1; index <= beat_count; index++) begin
      if (beats[index][89]) begin
        if (cluster_total >= CLUSTER_SLOTS) begin
          fail("too many clusters in the case");
          return;
        end
        cluster_first_beat[cluster_total] = index;
      end else if (index == 1 || beats[index - 1][90]) begin
        fail($sformatf("%s: beat %0d starts a cluster without its first bit", disp_path, index));
        return;
      end
      if (beats[index][98:91] != beats[cluster_first_beat[cluster_total]][98:91]) begin
        fail($sformatf("%s: beat %0d changes the cluster label", disp_path, index));
        return;
      end
      if (beats[index][90]) begin
        cluster_last_beat[cluster_total] = index;
        cluster_total++;
      end
    end
    if (!beats[beat_count][90]) begin
      fail($sformatf("%s: the last cluster has no last beat", disp_path));
      return;
    end

    cluster = 0;
    cluster_first_record[0] = 1;
    for (index = 1; index <= record_count; index++) begin
      case (records[index][63:60])
        4'd1: ;
        4'd3: begin
          if (cluster >= cluster_total) begin
            fail("more cluster end records than clusters");
            return;
          end
          if (records[index][59:52] != beats[cluster_first_beat[cluster]][98:91]) begin
            fail($sformatf("expected record %0d: label %0d, but cluster %0d has label %0d", index,
                           records[index][59:52], cluster, beats[cluster_first_beat[cluster]][98:91]));
            return;
          end
          cluster_end_record[cluster] = index;
          cluster++;
          if (cluster < CLUSTER_SLOTS)
            cluster_first_record[cluster] = index + 1;
        end
        default: begin
          fail($sformatf("expected record %0d has unknown kind %0d", index, records[index][63:60]));
          return;
        end
      endcase
    end
    if (cluster != cluster_total) begin
      fail($sformatf("case %s: %0d clusters but %0d end records", case_name, cluster_total, cluster));
      return;
    end

    cycle_limit = 50 * beat_count + 20000;
    $display("case %s: %0d beats, %0d clusters, %0d expected records", case_name, beat_count, cluster_total, record_count);
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // rst_n starts at 0, so the first edge is already in reset at power-up
  task automatic reset_and_wait();
    int acts;
    acts = reset_acts;
    reset_left = (cycle == 0 && !rst_n) ? RESET_CYCLES - 1 : RESET_CYCLES;
    while (reset_acts == acts || !rst_n)
      @(posedge core_clk);
  endtask

  // The first cluster after reset goes out in the cycle after the first credit, and the
  // acknowledge and result checks then judge whether the partition took it.
  task automatic check_access(string after);
    int credit;
    int beat;

    // reset_and_wait can return in the edge that releases reset, before the monitor has cleared the
    // figures of the previous reset, so one edge goes by first
    @(posedge core_clk);
    for (int tick = 0; tick < ACCESS_WAIT && first_beat_after_release < 0; tick++)
      @(posedge core_clk);
    if (first_credit_after_release < 0)
      fail($sformatf("%s: no disp_credit within %0d cycles", after, ACCESS_WAIT));
    if (first_beat_after_release < 0)
      fail($sformatf("%s: no cluster sent within %0d cycles", after, ACCESS_WAIT));
    credit = first_credit_after_release - release_cycle + 1;
    beat = first_beat_after_release - release_cycle + 1;
    if (beat != credit + 1)
      fail($sformatf("%s: first beat in cycle %0d after rst_n rose, credit in cycle %0d", after, beat, credit));
    $display("%s of %0d cycles: credit in cycle %0d after rst_n rose, first beat in cycle %0d", after,
             reset_length, credit, beat);
  endtask

  task automatic send(int from, int to);
    send_next = from;
    send_stop = to;
  endtask

  task automatic wait_results(int count);
    while (result_done < count || sending || send_next < send_stop)
      @(posedge core_clk);
  endtask

  task automatic finish_run(int count);
    wait_results(count);
    wait_cycles(200);
    if (result_done != count)
      fail($sformatf("%0d clusters answered, expected %0d", result_done, count));
    if (acks_received != count)
      fail($sformatf("%0d acknowledges for %0d clusters", acks_received, count));
    $display("%0d clusters and %0d result indices checked, acknowledge at most %0d cycles after the last beat",
             result_done, indices_seen, ack_worst);
  endtask

  // TESTS
  task automatic run_all();
    reset_and_wait();
    send(0, cluster_total);
    finish_run(cluster_total);
  endtask

  task automatic run_back_to_back();
    int solve_time;
    real period;
    if (cluster_total < 4)
      fail("the back_to_back case needs at least four clusters");
    for (int cluster = 0; cluster < cluster_total; cluster++)
      if (cluster_last_beat[cluster] - cluster_first_beat[cluster] + 1 != FULL_BEATS)
        fail($sformatf("back_to_back cluster %0d is not full", cluster));
    reset_and_wait();

    // Idle partition
    send(0, 1);
    wait_results(1);
    solve_time = ret_last_cycle[0] - last_beat_cycle[0];
    $display("FIGURE solve_cycles %0d", solve_time);
    if (solve_time > SOLVE_LIMIT)
      fail($sformatf("full cluster solved in %0d cycles on an idle partition, limit %0d", solve_time, SOLVE_LIMIT));

    // Back to back
    send(1, cluster_total);
    finish_run(cluster_total);
    period = real'(ret_last_cycle[cluster_total - 1] - ret_last_cycle[1]) / (cluster_total - 2);
    $display("FIGURE back_to_back_cycles %.1f", period);
    if (period > SOLVE_LIMIT)
      fail($sformatf("back-to-back period %.1f cycles, limit %0d", period, SOLVE_LIMIT));
  endtask

  task automatic run_reset_mid();
    int target;
    int delay;
    gap_max = random_below(12);
    ready_percent = 30 + random_below(70);
    target = 1 + random_below(cluster_total > 12 ? 12 : cluster_total - 1);
    delay = random_below(cluster_last_beat[target] - cluster_first_beat[target] + 40);
    reset_and_wait();
    send(0, cluster_total);
    while (first_beats_seen <= target)
      @(posedge core_clk);
    wait_cycles(delay);
    $display("seed %0d: reset %0d cycles after cluster %0d started, gaps up to %0d, ret_ready %0d%%, %0d clusters answered before it",
             seed, delay, target, gap_max, ready_percent, result_done);

    // The top stops dispatching a few cycles before the partition's reset arrives
    abort_send = 1'b1;
    wait_cycles(random_below(4));
    reset_and_wait();
    gap_max = 0;
    send(0, cluster_total);
    check_access("reset in mid-traffic");
    finish_run(cluster_total);
  endtask

  // The first reset starts from whatever state the simulator gives. The second comes with
  // every port idle and one credit outstanding, which the reset withdraws.
  task automatic run_reset_alone();
    int count;
    count = cluster_total < RESET_CLUSTERS ? cluster_total : RESET_CLUSTERS;

    // Start state, before the first edge
    #(period_ns / 10.0);
    $display("start state: disp_credit %b, ret_valid %b, ret_data %h", disp_credit, ret_valid, ret_data);

    // Power-up reset
    reset_and_wait();
    send(0, count);
    check_access("power-up reset");
    finish_run(count);
    wait_cycles(IDLE_CYCLES);
    if (credits_received != first_beats_seen + 1)
      fail($sformatf("%0d credits for %0d clusters before the reset", credits_received, first_beats_seen));

    // Reset alone, then the same clusters again
    reset_and_wait();
    send(0, count);
    check_access("reset alone");
    finish_run(count);
  endtask

  initial begin
    for (int cluster = 0; cluster < CLUSTER_SLOTS; cluster++) begin
      last_beat_cycle[cluster] = 0;
      ret_last_cycle[cluster] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("case=%s", case_name)) begin
      if (test_name == "ret_throttle" || test_name == "reset_mid" || test_name == "reset_alone")
        case_name = "random";
      else
        case_name = test_name;
    end
    load_case();
    if (failed)
      wait (0);

    case (test_name)
      "random": begin
        gap_max = 8;
        run_all();
      end
      "ret_throttle": begin
        ready_percent = 40;
        run_all();
      end
      "back_to_back": run_back_to_back();
      "reset_mid": run_reset_mid();
      "reset_alone": run_reset_alone();
      "forwarding", "slot_reuse", "inconsistent": run_all();
      default: fail({"unknown test ", test_name});
    endcase

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
