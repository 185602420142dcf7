`timescale 1ns/1ps

module osd_dispatch_latency_tb;

  localparam int BEAT_SLOTS = 400001;      // count word plus beats of the largest case
  localparam int RECORD_SLOTS = 400001;
  localparam int RESET_CYCLES = 16;        // the specification's minimum
  localparam int PARTITIONS = 8;
  localparam int FULL_BEATS = 32;
  localparam int ACK_WAIT = 64;            // an acknowledge later than this is lost
  localparam int SCAN_WIDTH = 176;

  // DUT PORTS
  logic                  core_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic                  in_ready;
  logic                  in_last = 1'b0;
  logic [127:0]          in_data = '0;
  logic                  out_valid;
  logic                  out_ready = 1'b1;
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
  int           window_total = 0;
  string        case_name = "workload";
  int           limit = 9;                 // the specification's, in cycles

  // Partition p is u_part_w0, u_part_e0, u_part_w1 and so on
  string names [PARTITIONS] = '{"u_part_w0", "u_part_e0", "u_part_w1", "u_part_e1",
                                "u_part_w2", "u_part_e2", "u_part_w3", "u_part_e3"};

  // MEASUREMENT STATE
  int  edges = 0;
  int  drive_index = 1;
  int  end_beats = 0;
  bit  failed = 1'b0;
  bit  waiting = 1'b0;
  int  target = 0;
  int  cluster_beats = 0;
  int  last_edge = 0;
  int  clusters [PARTITIONS] = '{default: 0};
  int  full_clusters [PARTITIONS] = '{default: 0};
  int  worst [PARTITIONS] = '{default: 0};

  always #0.5555 core_clk = ~core_clk;

  // Handshakes are taken at the rising edge, as the DUT sees them
  always @(posedge core_clk) begin
    edges++;
    if (in_valid && in_ready)
      drive_index++;
    if (out_valid && out_ready && out_last)
      end_beats++;
  end

  // $finish ends the run only at the end of this time step
  task automatic fail(string reason);
    if (!failed)
      $display("FAIL dispatch-latency: %s", reason);
    failed = 1'b1;
    $finish;
  endtask

  // STIMULUS AND MONITOR
  // Everything is sampled at the falling edge, so a register seen there was
  // loaded at the rising edge counted in edges.
  always @(negedge core_clk) begin
    logic [7:0]   dispatch_valid;
    logic [127:0] dispatch_data;
    logic [7:0]   acknowledge;

    dispatch_valid = dut.u_dispatcher.disp_valid;
    dispatch_data = dut.u_dispatcher.disp_data;
    acknowledge = dut.u_dispatcher.disp_ack;

    // The dispatcher acts on the acknowledge at the next edge, which counts
    // as its arbiter register.
    if (waiting && acknowledge[target]) begin
      int latency;
      latency = edges + 1 - last_edge;
      clusters[target]++;
      if (cluster_beats == FULL_BEATS)
        full_clusters[target]++;
      if (latency > worst[target])
        worst[target] = latency;
      waiting = 1'b0;
    end else if (waiting && edges - last_edge > ACK_WAIT) begin
      fail($sformatf("no acknowledge from %s within %0d cycles", names[target], ACK_WAIT));
    end

    if (dispatch_valid != '0) begin
      if (!$onehot(dispatch_valid))
        fail($sformatf("dispatcher valid %b is not one-hot", dispatch_valid));
      if (dispatch_data[89]) begin
        if (waiting)
          fail("a cluster started before the previous one was acknowledged");
        cluster_beats = 0;
        for (int partition = 0; partition < PARTITIONS; partition++)
          if (dispatch_valid[partition])
            target = partition;
      end
      cluster_beats++;
      if (dispatch_data[90]) begin
        waiting = 1'b1;
        last_edge = edges;
      end
    end

    rst_n = edges >= RESET_CYCLES;
    if (rst_n && drive_index <= beat_count) begin
      in_valid = 1'b1;
      in_last = beats[drive_index][128];
      in_data = beats[drive_index][127:0];
    end else begin
      in_valid = 1'b0;
      in_last = 1'b0;
      in_data = '0;
    end
  end

  // CASE LOADING AND SUMMARY
  initial begin
    string in_path;
    string expect_path;
    int record_count;
    int file;
    int end_worst;
    int all_worst;
    int watchdog;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("limit=%d", limit));
    in_path = {"tests/cases/top/", case_name, ".in.hex"};
    expect_path = {"tests/cases/top/", case_name, ".expect.hex"};
    file = $fopen(in_path, "r");
    if (file == 0)
      fail({"cannot open ", in_path});
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0)
      fail({"cannot open ", expect_path});
    $fclose(file);
    $readmemh(in_path, beats);
    $readmemh(expect_path, records);
    beat_count = int'(beats[0][31:0]);
    record_count = int'(records[0][31:0]);
    for (int index = 1; index <= record_count; index++)
      if (records[index][63:60] == 4'd2)
        window_total++;
    if (beat_count < 1 || window_total < 1)
      fail($sformatf("case %s holds %0d beats and %0d windows", case_name, beat_count, window_total));

    watchdog = 12 * beat_count + 100000;
    while (end_beats < window_total && edges < watchdog)
      @(posedge core_clk);
    if (end_beats < window_total)
      fail($sformatf("%0d of %0d windows ended within %0d cycles", end_beats, window_total, watchdog));
    repeat (ACK_WAIT) @(posedge core_clk);

    all_worst = 0;
    end_worst = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      $display("%s: %0d clusters (%0d full), dispatch to acknowledge at most %0d cycles",
               names[partition], clusters[partition], full_clusters[partition], worst[partition]);
      if (worst[partition] > all_worst)
        all_worst = worst[partition];
      if (partition < 2 || partition >= PARTITIONS - 2) begin
        if (full_clusters[partition] == 0)
          fail($sformatf("%s, at an end of the spine, got no full cluster", names[partition]));
        if (worst[partition] > end_worst)
          end_worst = worst[partition];
      end
    end
    $display("FIGURE dispatch_ack_cycles %0d", end_worst);
    if (all_worst > limit)
      fail($sformatf("dispatch to acknowledge %0d cycles at the end pairs and %0d at most, limit %0d",
                     end_worst, all_worst, limit));
    else if (!failed)
      $display("PASS dispatch-latency: %0d cycles from the last beat to the acknowledge at the end pairs and %0d at most, limit %0d (case %s)",
               end_worst, all_worst, limit, case_name);
    $finish;
  end

endmodule
