// Input packet parser with the reach register, status flags and table writes.
module osd_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,       // rst_n at the top's port
  input  logic         scan_en,

  // INPUT STREAM
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,

  // CONFIGURATION
  output logic [1:0]   reach,

  // TABLE WRITES
  output logic         d2f_write_valid,
  output logic [1:0]   d2f_write_bank,
  output logic [7:0]   d2f_write_address,
  output logic [127:0] d2f_write_data,
  output logic         f2d_write_valid,
  output logic         f2d_write_bank,
  output logic [10:0]  f2d_write_address,
  output logic [38:0]  f2d_write_data,
  output logic [1:0]   rel_write_valid,
  output logic [7:0]   rel_write_address,
  output logic [127:0] rel_write_data,
  input  logic [1:0]   rel_write_taken,

  // SYNDROME TO THE GROWER
  output logic         syn_valid,
  input  logic         syn_ready,
  output logic [2:0]   syn_index,
  output logic [127:0] syn_data,
  output logic         syn_last,
  output logic [7:0]   syn_window,
  output logic [3:0]   syn_status,

  // GROWER AND COLLECTOR STATE
  input  logic         grow_busy,
  input  logic         grow_half,
  input  logic         window_free
);

  localparam logic [3:0] TYPE_REACH       = 4'd1;
  localparam logic [3:0] TYPE_DETECTOR    = 4'd2;
  localparam logic [3:0] TYPE_FAULT       = 4'd3;
  localparam logic [3:0] TYPE_RELIABILITY = 4'd4;
  localparam logic [3:0] TYPE_SYNDROME    = 4'd5;

  localparam int FLAG_DET_LIMIT   = 0;
  localparam int FLAG_FAULT_LIMIT = 1;
  localparam int FLAG_REACH_BAD   = 2;
  localparam int FLAG_BAD_PACKET  = 3;

  typedef enum logic [2:0] {
    HEADER,
    DETECTOR,
    RELIABILITY,
    SYNDROME,
    DISCARD
  } state_t;

  state_t state;
  state_t state_next;

  // WAKE AFTER RESET
  // This reset arrives two cycles after the port's, so five counts here hold
  // in_ready low for the first eight cycles after the port's rst_n rises.
  logic [2:0] wake_count;
  logic       awake;

  assign awake = (wake_count == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n)
      wake_count <= 3'd0;
    else if (!awake)
      wake_count <= wake_count + 3'd1;
  end

  // SHIFT LOCK
  // A shift scrambles the write registers and the reset pipe, so this register
  // is kept off the scan chains. It holds the port and the table writes off
  // from the shift until the ingress's own reset clears the write registers.
  logic after_shift;

  always_ff @(posedge clk) begin
    if (scan_en)
      after_shift <= 1'b1;
    else if (!rst_n)
      after_shift <= 1'b0;
  end

  // INPUT SLICE
  // Gating in_ready with the port's rst_n would leave no time on that path
  // (500 ps in, 610 ps out), so the ready register falls at the first edge
  // that samples rst_n low. The slice takes only the ingress's own reset, two
  // cycles later, so a beat that moves at that edge is still parsed. A shift
  // leaves ready at a random value, so scan_en and the shift lock close it.
  logic         port_open;
  logic         port_take;
  logic         slice_ready;
  logic         header_allowed;
  logic         beat_valid;
  logic         beat_pop;
  logic         beat_last;
  logic [127:0] beat_data;

  assign port_open = ~scan_en & ~after_shift;
  assign in_ready  = slice_ready & port_open;
  assign port_take = in_valid & in_ready;

  osd_skid_buffer #(
    .WIDTH (129)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (~awake | ~header_allowed | ~port_rst_n),
    .in_valid  (in_valid & port_open),
    .in_ready  (slice_ready),
    .in_data   ({in_last, in_data}),
    .out_valid (beat_valid),
    .out_ready (beat_pop),
    .out_data  ({beat_last, beat_data})
  );

  // OUTPUT WORD
  // One word register serves every table write and the syndrome beats, so a
  // beat that loads it waits until the previous word has left.
  logic [127:0] word;
  logic [10:0]  word_address;
  logic [1:0]   word_bank;
  logic [3:0]   fault_count;
  logic         d2f_valid;
  logic         f2d_valid;
  logic [1:0]   rel_valid;
  logic         syn_beat_valid;
  logic         syn_beat_last;
  logic [7:0]   window;
  logic [3:0]   status;
  logic [1:0]   reach_value;
  logic [7:0]   beat_count;
  logic         closing;

  logic rel_pending;
  logic syn_pending;
  logic syn_close;
  logic word_free;

  assign rel_pending = |(rel_valid & ~rel_write_taken);
  assign syn_pending = syn_beat_valid & ~syn_ready;
  assign syn_close   = syn_beat_valid & syn_ready & syn_beat_last;
  assign word_free   = ~rel_pending & ~syn_pending;

  // HEADERS AT THE PORT
  // A packet whose beats wait in the slice or the parser is lost by a reset or
  // a shift, so a configuration header is taken only while the ingress is empty
  // and no window grows. Reliability and syndrome headers are taken as before.
  // The sender holds a header until it moves, so ready for it is decided from
  // its type one cycle ahead, and the cycle after a packet's last beat is idle.
  // A configuration packet never waits in the parser, so the slice is empty
  // again one cycle after its last beat, and the next header may follow then.
  logic       port_header;    // the next beat at the port opens a packet
  logic       config_behind;  // the packet last opened is a configuration packet
  logic       window_header;
  logic       ingress_empty;

  always_ff @(posedge clk) begin
    if (!(rst_n & port_rst_n)) begin
      port_header   <= 1'b1;
      config_behind <= 1'b0;
    end else if (port_take) begin
      port_header <= in_last;
      if (port_header)
        config_behind <= ~window_header;
    end
  end

  assign window_header = (in_data[127:124] == TYPE_RELIABILITY) || (in_data[127:124] == TYPE_SYNDROME);
  assign ingress_empty = ~beat_valid & (state == HEADER) & ~syn_beat_valid & ~closing & ~rel_pending;

  always_comb begin
    if (port_take)
      header_allowed = ~in_last;
    else if (!port_header)
      header_allowed = 1'b1;
    else
      header_allowed = (ingress_empty & ~grow_busy) | config_behind | (in_valid & window_header);
  end

  // WAIT CONDITIONS
  // A closed window raises grow_busy a cycle after its last syndrome beat
  // is taken, so closing covers that cycle for every new header.
  logic [3:0] packet_type;
  logic       config_wait;
  logic       reliability_wait;
  logic       syndrome_wait;
  logic       header_wait;
  logic       beat_wait;

  assign packet_type      = beat_data[127:124];
  assign config_wait      = grow_busy;
  assign reliability_wait = grow_busy & (grow_half == window[0]);
  assign syndrome_wait    = ~syn_ready | ~window_free;

  always_comb begin
    header_wait = syn_beat_valid | closing;
    case (packet_type)
      TYPE_REACH,
      TYPE_DETECTOR,
      TYPE_FAULT:       header_wait = header_wait | config_wait;
      TYPE_RELIABILITY: header_wait = header_wait | reliability_wait;
      TYPE_SYNDROME:    header_wait = header_wait | syndrome_wait;
      default:          header_wait = header_wait;
    endcase
  end

  always_comb begin
    case (state)
      HEADER:      beat_wait = header_wait;
      DETECTOR:    beat_wait = config_wait;
      RELIABILITY: beat_wait = reliability_wait;
      default:     beat_wait = 1'b0;
    endcase
  end

  assign beat_pop = beat_valid & word_free & ~beat_wait;

  // PARSER
  logic         word_load;
  logic [127:0] word_next;
  logic         address_load;
  logic [10:0]  address_next;
  logic [1:0]   bank_next;
  logic         count_load;
  logic [7:0]   count_next;
  logic         d2f_start;
  logic         f2d_start;
  logic [1:0]   rel_start;
  logic         syn_start;
  logic         reach_load;
  logic [3:0]   flags;
  logic         last_expected;

  always_comb begin
    state_next    = state;
    word_load     = 1'b0;
    word_next     = beat_data;
    address_load  = 1'b0;
    address_next  = beat_data[11:1];
    bank_next     = beat_data[1:0];
    count_load    = 1'b0;
    count_next    = beat_count + 8'd1;
    d2f_start     = 1'b0;
    f2d_start     = 1'b0;
    rel_start     = 2'b00;
    syn_start     = 1'b0;
    reach_load    = 1'b0;
    flags         = 4'b0000;
    last_expected = 1'b1;

    if (beat_pop) begin
      case (state)
        HEADER: begin
          case (packet_type)
            TYPE_REACH: begin
              if (!beat_last) begin
                flags[FLAG_BAD_PACKET] = 1'b1;
                state_next             = DISCARD;
              end else if (beat_data[1:0] == 2'd1 || beat_data[1:0] == 2'd2) begin
                reach_load = 1'b1;
              end else begin
                flags[FLAG_REACH_BAD] = 1'b1;
              end
            end
            TYPE_DETECTOR: begin
              if (beat_last) begin
                flags[FLAG_BAD_PACKET] = 1'b1;
              end else begin
                address_load = 1'b1;
                address_next = {3'b000, beat_data[9:2]};
                bank_next    = beat_data[1:0];
                state_next   = DETECTOR;
              end
            end
            TYPE_FAULT: begin
              if (!beat_last) begin
                flags[FLAG_BAD_PACKET] = 1'b1;
                state_next             = DISCARD;
              end else if (beat_data[59]) begin
                flags[FLAG_FAULT_LIMIT] = 1'b1;
              end else begin
                word_load    = 1'b1;
                word_next    = {95'd0, beat_data[48:16]};
                address_load = 1'b1;
                address_next = beat_data[11:1];
                bank_next    = {1'b0, ^beat_data[11:0]};
                f2d_start    = 1'b1;
              end
            end
            TYPE_RELIABILITY,
            TYPE_SYNDROME: begin
              if (beat_last) begin
                flags[FLAG_BAD_PACKET] = 1'b1;
              end else begin
                count_load = 1'b1;
                count_next = 8'd0;
                state_next = (packet_type == TYPE_SYNDROME) ? SYNDROME : RELIABILITY;
              end
            end
            default: begin
              flags[FLAG_BAD_PACKET] = 1'b1;
              if (!beat_last)
                state_next = DISCARD;
            end
          endcase
        end

        DETECTOR: begin
          state_next = HEADER;
          if (!beat_last) begin
            flags[FLAG_BAD_PACKET] = 1'b1;
            state_next             = DISCARD;
          end else if (fault_count > 4'd10) begin
            flags[FLAG_DET_LIMIT] = 1'b1;
          end else begin
            word_load = 1'b1;
            word_next = {4'd0, fault_count, beat_data[119:0]};
            d2f_start = 1'b1;
          end
        end

        RELIABILITY,
        SYNDROME: begin
          if (state == SYNDROME)
            last_expected = (beat_count == 8'd7);
          else
            last_expected = (beat_count == 8'd255);
          if (beat_last != last_expected) begin
            flags[FLAG_BAD_PACKET] = 1'b1;
            state_next             = beat_last ? HEADER : DISCARD;
          end else begin
            word_load    = 1'b1;
            address_load = 1'b1;
            count_load   = 1'b1;
            if (state == SYNDROME) begin
              address_next = {8'd0, beat_count[2:0]};
              syn_start    = 1'b1;
            end else begin
              address_next = {3'b000, window[0], beat_count[7:1]};
              rel_start    = beat_count[0] ? 2'b10 : 2'b01;
            end
            if (beat_last)
              state_next = HEADER;
          end
        end

        default: begin
          if (beat_last)
            state_next = HEADER;
        end
      endcase
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= HEADER;
      d2f_valid      <= 1'b0;
      f2d_valid      <= 1'b0;
      rel_valid      <= 2'b00;
      syn_beat_valid <= 1'b0;
      syn_beat_last  <= 1'b0;
      closing        <= 1'b0;
      status         <= 4'b0000;
      reach_value    <= 2'd2;
    end else begin
      state     <= state_next;
      d2f_valid <= d2f_start;
      f2d_valid <= f2d_start;
      closing   <= syn_close;

      if (|rel_start)
        rel_valid <= rel_start;
      else
        rel_valid <= rel_valid & ~rel_write_taken;

      if (syn_start) begin
        syn_beat_valid <= 1'b1;
        syn_beat_last  <= beat_last;
      end else if (syn_ready) begin
        syn_beat_valid <= 1'b0;
      end

      if (syn_close)
        status <= flags;
      else
        status <= status | flags;

      if (reach_load)
        reach_value <= beat_data[1:0];
    end
  end

  // WINDOW NUMBER
  logic window_clk;

  osd_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (syn_close | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n)
      window <= 8'd0;
    else
      window <= window + 8'd1;
  end

  // WORD, ADDRESS AND COUNT
  logic word_clk;
  logic address_clk;
  logic count_clk;

  osd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  osd_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  osd_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge word_clk)
    word <= word_next;

  always_ff @(posedge address_clk) begin
    word_address <= address_next;
    word_bank    <= bank_next;
  end

  always_ff @(posedge count_clk)
    beat_count <= count_next;

  // The detector header's fault count waits here for the payload beat.
  always_ff @(posedge clk) begin
    if (state == HEADER && state_next == DETECTOR)
      fault_count <= beat_data[19:16];
  end

  // OUTPUTS
  assign reach = reach_value;

  assign d2f_write_valid   = d2f_valid & ~after_shift;
  assign d2f_write_bank    = word_bank;
  assign d2f_write_address = word_address[7:0];
  assign d2f_write_data    = word;

  assign f2d_write_valid   = f2d_valid & ~after_shift;
  assign f2d_write_bank    = word_bank[0];
  assign f2d_write_address = word_address;
  assign f2d_write_data    = word[38:0];

  assign rel_write_valid   = rel_valid & ~{2{after_shift}};
  assign rel_write_address = word_address[7:0];
  assign rel_write_data    = word;

  assign syn_valid  = syn_beat_valid;
  assign syn_index  = word_address[2:0];
  assign syn_data   = word;
  assign syn_last   = syn_beat_last;
  assign syn_window = window;
  assign syn_status = status;

endmodule
