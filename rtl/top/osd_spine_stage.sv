// Spine register stage beside one partition, chained toward the outer pair.
module osd_spine_stage #(
  parameter bit INNER = 1'b0             // an outer pair's stage lies beyond
) (
  input  logic         clk,
  input  logic         rst_n,            // reset as it reaches this stage
  input  logic         scan_en,
  output logic         part_rst_n,       // toward the partition
  output logic         outer_rst_n,      // toward the outer stage

  // DISPATCH, TOP SIDE
  input  logic         disp_valid_in,
  input  logic         outer_disp_valid_in,
  input  logic [127:0] disp_data_in,
  output logic         disp_credit_out,
  output logic         disp_ack_out,
  output logic         outer_disp_credit_out,
  output logic         outer_disp_ack_out,

  // DISPATCH, PARTITION AND OUTER STAGE SIDE
  output logic         disp_valid_out,
  output logic         outer_disp_valid_out,
  output logic [127:0] disp_data_out,    // to the partition and the outer stage
  input  logic         disp_credit_in,
  input  logic         disp_ack_in,
  input  logic         outer_disp_credit_in,
  input  logic         outer_disp_ack_in,

  // RETURN, PARTITION AND OUTER STAGE SIDE
  input  logic         ret_valid_in,
  output logic         ret_ready_out,
  input  logic         ret_last_in,
  input  logic [63:0]  ret_data_in,
  input  logic         outer_ret_valid_in,
  output logic         outer_ret_ready_out,
  input  logic         outer_ret_last_in,
  input  logic [63:0]  outer_ret_data_in,

  // RETURN, TOP SIDE
  output logic         ret_valid_out,
  input  logic         ret_ready_in,
  output logic         ret_last_out,
  output logic [63:0]  ret_data_out,
  output logic         outer_ret_valid_out,
  input  logic         outer_ret_ready_in,
  output logic         outer_ret_last_out,
  output logic [63:0]  outer_ret_data_out
);

  // OWN PARTITION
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

  // DISPATCH BUS
  // The bus is shared along the chain, so the register loads only on beats
  // for this stage's partition or the one beyond.
  logic disp_load;
  logic disp_clk;

  assign disp_load = disp_valid_in | (INNER & outer_disp_valid_in);

  osd_clock_gate u_disp_gate (
    .clk       (clk),
    .enable    (disp_load),
    .scan_en   (scan_en),
    .gated_clk (disp_clk)
  );

  always_ff @(posedge disp_clk)
    disp_data_out <= disp_data_in;

  generate
    if (INNER) begin : g_inner
      // RESET
      // The outer stage takes the first copy, and the partition here the
      // second, so both partitions of the side leave reset in the same cycle.
      always_ff @(posedge clk) begin
        outer_rst_n <= rst_n;
        part_rst_n  <= outer_rst_n;
      end

      // OUTER PARTITION
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          outer_disp_valid_out  <= 1'b0;
          outer_disp_credit_out <= 1'b0;
          outer_disp_ack_out    <= 1'b0;
        end else begin
          outer_disp_valid_out  <= outer_disp_valid_in;
          outer_disp_credit_out <= outer_disp_credit_in;
          outer_disp_ack_out    <= outer_disp_ack_in;
        end
      end

      osd_skid_buffer #(
        .WIDTH (65)
      ) u_outer_return (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .hold      (1'b0),
        .in_valid  (outer_ret_valid_in),
        .in_ready  (outer_ret_ready_out),
        .in_data   ({outer_ret_last_in, outer_ret_data_in}),
        .out_valid (outer_ret_valid_out),
        .out_ready (outer_ret_ready_in),
        .out_data  ({outer_ret_last_out, outer_ret_data_out})
      );
    end else begin : g_outer
      // RESET
      always_ff @(posedge clk)
        part_rst_n <= rst_n;

      // NOTHING BEYOND
      assign outer_rst_n           = 1'b0;
      assign outer_disp_valid_out  = 1'b0;
      assign outer_disp_credit_out = 1'b0;
      assign outer_disp_ack_out    = 1'b0;
      assign outer_ret_ready_out   = 1'b0;
      assign outer_ret_valid_out   = 1'b0;
      assign outer_ret_last_out    = 1'b0;
      assign outer_ret_data_out    = '0;

      logic unused_outer;
      assign unused_outer = ^{outer_disp_valid_in, outer_disp_credit_in, outer_disp_ack_in,
                              outer_ret_valid_in, outer_ret_last_in, outer_ret_data_in,
                              outer_ret_ready_in};
    end
  endgenerate

endmodule
