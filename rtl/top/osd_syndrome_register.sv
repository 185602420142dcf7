// Syndrome and claim flip-flops of one window, with a detector lookup port and a claim write port.
module osd_syndrome_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SYNDROME BEATS
  input  logic         load_valid,
  input  logic [2:0]   load_index,
  input  logic [127:0] load_data,
  input  logic         clear_claims,

  // LOOKUP, result two cycles after the request, which the requester tracks
  input  logic         lookup_valid,
  input  logic [9:0]   lookup_detector,
  output logic         result_syndrome,
  output logic         result_claim,

  // SECOND LOOKUP, the same timing
  input  logic         pair_valid,
  input  logic [9:0]   pair_detector,
  output logic         pair_syndrome,
  output logic         pair_claim,

  // WORD READ in a cycle without a lookup, two cycles after the index
  input  logic [4:0]   word_index,
  output logic         word_valid,
  output logic [4:0]   word_number,
  output logic [31:0]  word_syndrome,
  output logic [31:0]  word_claim,

  // CLAIM WRITE
  input  logic         claim_valid,
  input  logic [9:0]   claim_detector,
  input  logic         claim_value       // 0 takes a claim back
);

  logic [31:0][31:0] syndrome;
  logic [31:0][31:0] claim;

  // REQUEST STAGE
  logic       request_word;
  logic [9:0] request_detector;
  logic       write_valid;
  logic [9:0] write_detector;
  logic       write_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_word  <= 1'b0;
      write_valid   <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      request_word  <= !lookup_valid;
      write_valid   <= claim_valid;
      word_valid    <= request_word;
    end
  end

  always_ff @(posedge clk) begin
    request_detector <= lookup_valid ? lookup_detector : {word_index, 5'd0};
    write_detector   <= claim_detector;
    write_value      <= claim_value;
  end

  // SELECT STAGE, word then bit as decoded AND-OR
  logic [31:0] selected_syndrome;
  logic [31:0] selected_claim;

  always_comb begin
    selected_syndrome = '0;
    selected_claim    = '0;
    for (int w = 0; w < 32; w++) begin
      selected_syndrome |= syndrome[w] & {32{request_detector[9:5] == 5'(w)}};
      selected_claim    |= claim[w] & {32{request_detector[9:5] == 5'(w)}};
    end
  end

  always_ff @(posedge clk) begin
    result_syndrome <= selected_syndrome[request_detector[4:0]];
    result_claim    <= selected_claim[request_detector[4:0]];
  end

  // SECOND LOOKUP
  logic [9:0]  pair_request;
  logic [31:0] pair_word_syndrome;
  logic [31:0] pair_word_claim;

  always_ff @(posedge clk)
    if (pair_valid)
      pair_request <= pair_detector;

  always_comb begin
    pair_word_syndrome = '0;
    pair_word_claim    = '0;
    for (int w = 0; w < 32; w++) begin
      pair_word_syndrome |= syndrome[w] & {32{pair_request[9:5] == 5'(w)}};
      pair_word_claim    |= claim[w] & {32{pair_request[9:5] == 5'(w)}};
    end
  end

  always_ff @(posedge clk) begin
    pair_syndrome <= pair_word_syndrome[pair_request[4:0]];
    pair_claim    <= pair_word_claim[pair_request[4:0]];
  end

  logic word_clock;

  osd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (request_word),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_number   <= request_detector[9:5];
    word_syndrome <= selected_syndrome;
    word_claim    <= selected_claim;
  end

  // CLAIM WORD, read and written back with the claim set or cleared
  // Every claim word loads from one bus, so no flop needs a gate of its own.
  logic [31:0] claim_current;
  logic [31:0] claim_bus;

  always_comb begin
    claim_current = '0;
    for (int w = 0; w < 32; w++)
      claim_current |= claim[w] & {32{write_detector[9:5] == 5'(w)}};
    claim_bus = write_value ? (claim_current | (32'd1 << write_detector[4:0])) :
                              (claim_current & ~(32'd1 << write_detector[4:0]));
    if (clear_claims)
      claim_bus = '0;
  end

  // STORAGE, one clock gate a word
  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        syndrome_load;
    logic        claim_load;
    logic        syndrome_clock;
    logic        claim_clock;
    logic [31:0] syndrome_word;
    logic [31:0] claim_word;

    assign syndrome_load = load_valid && (load_index == 3'(w / 4));
    assign claim_load    = clear_claims || (write_valid && (write_detector[9:5] == 5'(w)));

    osd_clock_gate u_syndrome_gate (
      .clk       (clk),
      .enable    (syndrome_load),
      .scan_en   (scan_en),
      .gated_clk (syndrome_clock)
    );

    osd_clock_gate u_claim_gate (
      .clk       (clk),
      .enable    (claim_load),
      .scan_en   (scan_en),
      .gated_clk (claim_clock)
    );

    always_ff @(posedge syndrome_clock)
      syndrome_word <= load_data[32 * (w % 4) +: 32];

    always_ff @(posedge claim_clock)
      claim_word <= claim_bus;

    assign syndrome[w] = syndrome_word;
    assign claim[w]    = claim_word;
  end

endmodule
