// Detector labels SRAM with label writes by read-modify-write and label checks.
module osd_label_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       request_valid,
  output logic       request_ready,
  input  logic       request_write,     // 1: store the label, 0: compare with it
  input  logic [9:0] request_detector,
  input  logic [7:0] request_label,

  input  logic       sweep,             // write request_label into every lane of every word
  output logic       sweeping,

  output logic       differs,           // pulse, a checked label is not the given one
  output logic       idle
);

  // ISSUE STAGE
  logic       issue_valid;
  logic       issue_write;
  logic [9:0] issue_detector;
  logic [7:0] issue_label;

  // READ STAGE, the SRAM word arrives
  logic       read_valid;
  logic       read_write;
  logic [9:0] read_detector;
  logic [7:0] read_label;

  // MERGE STAGE
  logic        merge_valid;
  logic        merge_write;
  logic [9:0]  merge_detector;
  logic [7:0]  merge_label;
  logic [31:0] merge_word;
  logic [31:0] merge_current;
  logic [31:0] merge_result;

  // LAST WRITE
  logic        written;
  logic [7:0]  written_address;
  logic [31:0] written_word;

  logic        store;
  logic        issue_go;
  logic [31:0] read_data;

  assign store         = merge_valid && merge_write;
  assign issue_go      = issue_valid && !store;
  assign request_ready = (!issue_valid || issue_go) && !sweeping;

  // SWEEP
  // The grower starts a sweep only while this unit is idle and starts no
  // cluster until it ends, so no read-modify-write overlaps it. The last-write
  // bypass is clear by the next merge, because store stays low throughout.
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sweeping <= 1'b0;
    else if (sweep)
      sweeping <= 1'b1;
    else if (sweep_address == 8'd255)
      sweeping <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (sweep)
      sweep_address <= 8'd0;
    else if (sweeping)
      sweep_address <= sweep_address + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid  <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      if (request_ready)
        issue_valid <= request_valid;
      read_valid  <= issue_go;
      merge_valid <= read_valid;
    end
  end

  logic issue_clock;

  osd_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (request_ready),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_write    <= request_write;
    issue_detector <= request_detector;
    issue_label    <= request_label;
  end

  always_ff @(posedge clk) begin
    read_write     <= issue_write;
    read_detector  <= issue_detector;
    read_label     <= issue_label;
    merge_write    <= read_write;
    merge_detector <= read_detector;
    merge_label    <= read_label;
  end

  logic word_clock;

  osd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock)
    merge_word <= read_data;

  // A write in the cycle after this word was read is missing from it.
  always_comb begin
    merge_current = merge_word;
    if (written && (written_address == merge_detector[9:2]))
      merge_current = written_word;
    merge_result = merge_current;

    // The lane is written through fixed selects, because Yosys writes a select at a
    // variable offset back out as a partly out-of-range select that Verilator misreads.
    for (int lane = 0; lane < 4; lane++)
      if (merge_detector[1:0] == lane)
        merge_result[8 * lane +: 8] = merge_label;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      written <= 1'b0;
    else
      written <= store;
  end

  logic written_clock;

  osd_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (written_clock)
  );

  always_ff @(posedge written_clock) begin
    written_address <= merge_detector[9:2];
    written_word    <= merge_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      differs <= 1'b0;
    else
      differs <= merge_valid && !merge_write && (merge_current[8 * merge_detector[1:0] +: 8] != merge_label);
  end

  assign idle = !issue_valid && !read_valid && !merge_valid && !sweeping;

  // SRAM PORT
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_data;

  always_comb begin
    sram_enable  = issue_go || store;
    sram_write   = store;
    sram_address = store ? merge_detector[9:2] : issue_detector[9:2];
    sram_data    = merge_result;
    if (sweeping) begin
      sram_enable  = 1'b1;
      sram_write   = 1'b1;
      sram_address = sweep_address;
      sram_data    = {4{request_label}};
    end
  end

  osd_sram_256x32 u_labels (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (read_data)
  );

endmodule
