// One spine register stage between the top and one partition, both ways.
module osd_spine_stage (
  input  logic         clk,
  input  logic         rst_n,            // reset as it reaches this stage
  input  logic         scan_en,
  output logic         rst_n_out,        // toward the partition

  // DISPATCH, TOP SIDE
  input  logic         disp_valid_in,
  input  logic [127:0] disp_data_in,
  output logic         disp_credit_out,
  output logic         disp_ack_out,

  // DISPATCH, PARTITION SIDE
  output logic         disp_valid_out,
  output logic [127:0] disp_data_out,
  input  logic         disp_credit_in,
  input  logic         disp_ack_in,

  // RETURN, PARTITION SIDE
  input  logic         ret_valid_in,
  output logic         ret_ready_out,
  input  logic         ret_last_in,
  input  logic [63:0]  ret_data_in,

  // RETURN, TOP SIDE
  output logic         ret_valid_out,
  input  logic         ret_ready_in,
  output logic         ret_last_out,
  output logic [63:0]  ret_data_out
);

  // RESET FORWARD
  always_ff @(posedge clk)
    rst_n_out <= rst_n;

  // DISPATCH AND ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid_out  <= 1'b0;
      disp_credit_out <= 1'b0;
      disp_ack_out    <= 1'b0;
    end else begin
      disp_valid_out  <= disp_valid_in;
      disp_credit_out <= disp_credit_in;
      disp_ack_out    <= disp_ack_in;
    end
  end

  // The bus is shared by all partitions, so only this partition's beats are loaded.
  logic disp_clk;

  osd_clock_gate u_disp_gate (
    .clk       (clk),
    .enable    (disp_valid_in),
    .scan_en   (scan_en),
    .gated_clk (disp_clk)
  );

  always_ff @(posedge disp_clk)
    disp_data_out <= disp_data_in;

  // RETURN SLICE
  osd_skid_buffer #(
    .WIDTH (65)
  ) u_return (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (1'b0),
    .in_valid  (ret_valid_in),
    .in_ready  (ret_ready_out),
    .in_data   ({ret_last_in, ret_data_in}),
    .out_valid (ret_valid_out),
    .out_ready (ret_ready_in),
    .out_data  ({ret_last_out, ret_data_out})
  );

endmodule
