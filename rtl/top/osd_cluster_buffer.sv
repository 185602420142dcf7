// Finished cluster held for the dispatcher, read one dispatch beat at a time.
module osd_cluster_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // COPY FROM THE GROWING CLUSTER
  input  logic                 copy,
  input  logic [5:0]           copy_rows,
  input  logic [31:0]          copy_own,
  input  logic [31:0][44:0]    copy_bitmaps,
  input  logic [5:0]           copy_columns,
  input  logic [44:0][11:0]    copy_faults,
  input  logic [44:0][7:0]     copy_reliabilities,
  input  logic [7:0]           copy_label,
  input  logic [7:0]           copy_window,

  // DISPATCHER SIDE
  input  logic                 release_buffer,
  output logic                 cluster_valid,
  output logic [7:0]           cluster_label,
  output logic [7:0]           cluster_window,
  output logic [5:0]           cluster_beats,
  input  logic                 read_enable,
  input  logic [4:0]           read_index,
  output logic [88:0]          read_data    // dispatch beat bits 88:0
);

  logic [5:0]        rows;
  logic [5:0]        columns;
  logic [31:0][45:0] row_words;
  logic [44:0][19:0] column_words;
  logic [5:0]        beats_next;

  // BEAT COUNT
  always_comb begin
    logic [5:0] column_beats;
    column_beats = (copy_columns + 6'd1) >> 1;
    beats_next   = (copy_rows > column_beats) ? copy_rows : column_beats;
    if (beats_next == '0)
      beats_next = 6'd1;
  end

  // STORAGE
  logic store_clock;

  osd_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (store_clock)
  );

  always_ff @(posedge store_clock) begin
    rows           <= copy_rows;
    columns        <= copy_columns;
    cluster_label  <= copy_label;
    cluster_window <= copy_window;
    cluster_beats  <= beats_next;
    for (int i = 0; i < 32; i++)
      row_words[i] <= {copy_own[i], copy_bitmaps[i]};
    for (int j = 0; j < 45; j++)
      column_words[j] <= {copy_reliabilities[j], copy_faults[j]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cluster_valid <= 1'b0;
    else if (copy)
      cluster_valid <= 1'b1;
    else if (release_buffer)
      cluster_valid <= 1'b0;
  end

  // READ PORT
  logic        row_valid;
  logic        column_a_valid;
  logic        column_b_valid;
  logic [88:0] read_next;

  always_comb begin
    logic [31:0] row_select;
    logic [22:0] pair_select;
    row_valid      = (6'(read_index) < rows);
    column_a_valid = ({read_index, 1'b0} < columns);
    column_b_valid = ({read_index, 1'b1} < columns);
    row_select     = row_valid ? (32'b1 << read_index) : '0;
    pair_select    = 23'b1 << read_index;
    read_next = '0;
    for (int i = 0; i < 32; i++)
      read_next[45:0] |= row_select[i] ? row_words[i] : 46'd0;
    // Bits of columns past the count can be left from a layer that was taken back.
    read_next[44:0] &= (45'd1 << columns) - 45'd1;
    read_next[46] = row_valid;
    for (int p = 0; p < 23; p++) begin
      if (column_a_valid)
        read_next[66:47] |= pair_select[p] ? column_words[2 * p] : 20'd0;
      if (column_b_valid && (p < 22))
        read_next[87:68] |= pair_select[p] ? column_words[2 * p + 1] : 20'd0;
    end
    read_next[67] = column_a_valid;
    read_next[88] = column_b_valid;
  end

  logic read_clock;

  osd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock)
    read_data <= read_next;

endmodule
