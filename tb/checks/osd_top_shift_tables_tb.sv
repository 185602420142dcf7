`timescale 1ns/1ps

module osd_top_shift_tables_tb;

  localparam int CHAINS = 176;             // 16 a partition, then the top's own
  localparam int PART_CHAINS = 128;
  localparam int MAX_LENGTH = 1024;
  localparam int SHIFTS = 2;
  localparam int TABLES = 8;               // detector-to-fault 0 to 3, fault-to-detector 0 and 1, reliability 0 and 1
  localparam int RESET_CYCLES = 16;        // rst_n low after scan_en falls, the interface's minimum
  localparam int RESET_STAGES = 2;
  localparam int IDLE_CYCLES = 16;
  localparam logic LOCK_OPEN = 1'b1;       // the lock's QN with after_shift at 0
  localparam int PORT_WRITES = 4;          // one detector-to-fault, one fault-to-detector, both reliability banks
  localparam int SHOWN = 3;                // misses printed of each kind

  typedef enum int {D2F_VALID, F2D_VALID, REL_VALID, ADDRESS, BANK, WORD, RESET_STAGE} field_t;

  // DUT PORTS
  logic              core_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_ready;
  logic              in_last = 1'b0;
  logic [127:0]      in_data = '0;
  logic              out_valid;
  logic              out_ready = 1'b1;
  logic              out_last;
  logic [63:0]       out_data;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // LOADED REGISTERS, SHIFT LOCK AND TABLE SRAMS
  // The file is written from the chain report and the netlist. It gives
  // load_output (each loaded flop's QN), list_loads, lock_output (the lock's
  // QN net), force_lock, release_lock, table_enable, table_write,
  // table_address, table_data, write_word and read_word.
  `include "shift_tables.svh"

  // 100 MHz shift clock, kept for the cycles after the shift
  always #5 core_clk = ~core_clk;

  logic [31:0]           lengths [CHAINS];
  logic [MAX_LENGTH-1:0] target [CHAINS];
  int                    shift_cycles = 0;

  int     load_chain [LOADS];
  int     load_position [LOADS];
  field_t load_field [LOADS];
  int     load_bit [LOADS];
  string  load_name [LOADS];

  logic [1:0]   write_bank [SHIFTS];
  logic [10:0]  write_address [SHIFTS];
  logic [127:0] write_data [SHIFTS];

  int     write_registers = 0;
  int     reset_stages = 0;
  int     load_misses = 0;
  int     lock_misses = 0;
  int     strobes = 0;
  int     unknown_enables = 0;
  int     closed_ports = 0;
  int     changed = 0;
  longint compared = 0;
  int     port_writes = 0;
  int     port_misses = 0;

  task automatic add_load(input int index, input int chain, input int position, input field_t field,
                          input int bit_index, input string name);
    load_chain[index]    = chain;
    load_position[index] = position;
    load_field[index]    = field;
    load_bit[index]      = bit_index;
    load_name[index]     = name;
  endtask

  // TABLES
  function automatic string table_name(input int table_index);
    if (table_index < 4)
      return $sformatf("detector-to-fault %0d", table_index);
    else if (table_index < 6)
      return $sformatf("fault-to-detector %0d", table_index - 4);
    else
      return $sformatf("reliability %0d", table_index - 6);
  endfunction

  function automatic int table_words(input int table_index);
    return (table_index == 4 || table_index == 5) ? 2048 : 256;
  endfunction

  function automatic logic [127:0] table_mask(input int table_index);
    return (table_index == 4 || table_index == 5) ? {89'd0, {39{1'b1}}} : '1;
  endfunction

  // Stored words keep bit 0 clear and the shifted words set it, so every
  // write that acts changes its word.
  function automatic logic [127:0] stored_word(input int table_index, input int address, input int shift);
    logic [127:0] word;
    int unsigned  state;
    state = 32'h2545_F491 ^ (table_index << 28) ^ (shift << 24) ^ (address << 4);
    for (int part = 0; part < 4; part++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      word[32*part +: 32] = state;
    end
    word[0] = 1'b0;
    return word & table_mask(table_index);
  endfunction

  task automatic fill_tables(input int shift);
    for (int table_index = 0; table_index < TABLES; table_index++)
      for (int address = 0; address < table_words(table_index); address++)
        write_word(table_index, address, stored_word(table_index, address, shift));
  endtask

  task automatic compare_tables(input int shift);
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      for (int address = 0; address < table_words(table_index); address++) begin
        logic [127:0] expected;
        logic [127:0] found;
        expected = stored_word(table_index, address, shift);
        found    = read_word(table_index, address) & table_mask(table_index);
        compared++;
        if (found !== expected) begin
          if (changed < SHOWN)
            $display("SRAM %s word %0d after shift %0d: %h, stored %h", table_name(table_index), address,
                     shift + 1, found, expected);
          changed++;
        end
      end
    end
  endtask

  // Ports of the tables that the loaded registers address
  function automatic logic port_target(input int table_index, input int shift);
    if (table_index < 4)
      return table_index == write_bank[shift];
    else if (table_index < 6)
      return table_index - 4 == write_bank[shift][0];
    else
      return 1'b1;
  endfunction

  // With the lock forced open, the loaded word must stand at the ports of its
  // four tables with chip enable and write enable high, and no other table may
  // be written. The probe is over before the next clock edge.
  task automatic probe_ports(input int shift);
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      logic [10:0]  address;
      logic         write;
      logic         correct;
      address = write_address[shift];
      if (table_index != 4 && table_index != 5)
        address[10:8] = 3'd0;
      write = table_enable[table_index] & table_write[table_index];
      if (port_target(table_index, shift))
        correct = write === 1'b1 && table_address(table_index) === address &&
                  (table_data(table_index) & table_mask(table_index)) === (write_data[shift] & table_mask(table_index));
      else
        correct = write === 1'b0;
      if (correct && port_target(table_index, shift)) begin
        port_writes++;
      end else if (!correct) begin
        if (port_misses < SHOWN)
          $display("SRAM %s with the lock forced open in shift %0d: enable %b, write %b, address %h, data %h",
                   table_name(table_index), shift + 1, table_enable[table_index], table_write[table_index],
                   table_address(table_index), table_data(table_index) & table_mask(table_index));
        port_misses++;
      end
    end
  endtask

  // Sampled at the falling edge, ahead of the edge that acts on them. An
  // unknown strobe would be ignored by the SRAM model, so it counts as a miss.
  task automatic watch_tables(input int shift, input int cycle);
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      if ($isunknown(table_enable[table_index]) || (table_enable[table_index] && $isunknown(table_write[table_index]))) begin
        if (unknown_enables < SHOWN)
          $display("SRAM %s enable %b, write %b in cycle %0d after shift %0d", table_name(table_index),
                   table_enable[table_index], table_write[table_index], cycle, shift + 1);
        unknown_enables++;
      end else if (table_enable[table_index] && table_write[table_index]) begin
        if (strobes < SHOWN)
          $display("SRAM %s written in cycle %0d after shift %0d", table_name(table_index), cycle, shift + 1);
        strobes++;
      end
    end
  endtask

  // SHIFT PATTERN
  // After shift_cycles edges, the bit that entered at edge k sits at position
  // shift_cycles - k, inverted once for each flop before it. Every flop of the
  // top but the loaded ones is set to 0. The partitions' chains take a constant
  // 0, which leaves their flops at alternate values and still after the first
  // fill, because a gate-level run spends most of its time on their toggles.
  function automatic logic load_value(input int load, input int shift);
    case (load_field[load])
      ADDRESS: return write_address[shift][load_bit[load]];
      BANK:    return write_bank[shift][load_bit[load]];
      WORD:    return write_data[shift][load_bit[load]];
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [CHAINS-1:0] shift_bits(input int step);
    logic [CHAINS-1:0] bits;
    int position;
    position = shift_cycles - step;
    for (int chain = 0; chain < CHAINS; chain++)
      bits[chain] = (chain < PART_CHAINS) ? 1'b0 : target[chain][position] ^ position[0];
    return bits;
  endfunction

  // The lock must hold its value from the shift until the reset reaches the
  // ingress, which the loaded reset stages delay to the third edge after
  // scan_en falls.
  task automatic run_shift(input int shift);
    int opened;

    for (int chain = 0; chain < CHAINS; chain++)
      target[chain] = '0;
    for (int load = 0; load < LOADS; load++)
      target[load_chain[load]][load_position[load]] = load_value(load, shift);
    fill_tables(shift);

    // Shift with rst_n at 0
    scan_en = 1'b1;
    rst_n   = 1'b0;
    for (int step = 1; step <= shift_cycles; step++) begin
      scan_in = shift_bits(step);
      @(negedge core_clk);
    end
    scan_en = 1'b0;
    scan_in = '0;

    // Loaded values in the cycle in which scan_en falls
    #1;
    for (int load = 0; load < LOADS; load++) begin
      if (load_output[load] !== ~load_value(load, shift)) begin
        if (load_misses < SHOWN)
          $display("miss in shift %0d: %s at chain %0d position %0d has QN %b", shift + 1, load_name[load],
                   load_chain[load], load_position[load], load_output[load]);
        load_misses++;
      end
    end
    if (lock_output !== ~LOCK_OPEN) begin
      $display("miss in shift %0d: lock output %b when scan_en fell", shift + 1, lock_output);
      lock_misses++;
    end

    force_lock(LOCK_OPEN);
    #1;
    probe_ports(shift);
    release_lock();
    #1;
    watch_tables(shift, 0);

    // Reset, then idle cycles
    opened = 0;
    for (int cycle = 1; cycle <= RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      if (opened == 0 && lock_output === LOCK_OPEN)
        opened = cycle;
      watch_tables(shift, cycle);
    end
    if (opened != RESET_STAGES + 1) begin
      $display("miss in shift %0d: the lock opened in cycle %0d after scan_en fell, not in cycle %0d", shift + 1,
               opened, RESET_STAGES + 1);
      lock_misses++;
    end
    if (in_ready !== 1'b1) begin
      $display("miss in shift %0d: in_ready %b %0d cycles after rst_n rose", shift + 1, in_ready, IDLE_CYCLES);
      closed_ports++;
    end

    compare_tables(shift);
  endtask

  initial begin
    string path;

    // Detector 20 (bank 0, word 5) with all ones, as on RTL, then the last
    // detector-to-fault bank and the second fault-to-detector bank
    write_bank[0] = 2'd0;
    write_address[0] = 11'h005;
    write_data[0] = '1;
    write_bank[1] = 2'd3;
    write_address[1] = 11'h6B7;
    write_data[1] = {64{2'b10}} | 128'd1;

    // Chain lengths
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL shift-tables-gate: no +chains file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = 'x;
    $readmemh(path, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("FAIL shift-tables-gate: chain %0d has no usable length in %s", chain, path);
        $finish;
      end
      if (lengths[chain] > shift_cycles)
        shift_cycles = lengths[chain];
    end

    list_loads();
    for (int load = 0; load < LOADS; load++) begin
      if (load_position[load] >= lengths[load_chain[load]]) begin
        $display("FAIL shift-tables-gate: %s at position %0d of chain %0d, which holds %0d flops", load_name[load],
                 load_position[load], load_chain[load], lengths[load_chain[load]]);
        $finish;
      end
      if (load_field[load] == RESET_STAGE)
        reset_stages++;
      else
        write_registers++;
    end
    if (reset_stages != RESET_STAGES || write_registers == 0) begin
      $display("FAIL shift-tables-gate: %0d write registers and %0d reset stages to load", write_registers,
               reset_stages);
      $finish;
    end

    for (int shift = 0; shift < SHIFTS; shift++)
      run_shift(shift);

    if (load_misses == 0 && lock_misses == 0 && port_misses == 0 && port_writes == SHIFTS * PORT_WRITES &&
        strobes == 0 && unknown_enables == 0 && closed_ports == 0 && changed == 0)
      $display("PASS shift-tables-gate: %0d table words unchanged after %0d shifts of %0d cycles, each loading %0d write registers and %0d reset stages, and %0d of %0d table writes at the SRAM ports while the lock was forced open",
               compared, SHIFTS, shift_cycles, write_registers, reset_stages, port_writes, SHIFTS * PORT_WRITES);
    else
      $display("FAIL shift-tables-gate: %0d of %0d table words changed after %0d shifts, %0d table writes, %0d unknown table enables, %0d of %0d loads missed, %0d lock misses, %0d of %0d table writes at the ports with the lock forced open, %0d ports closed",
               changed, compared, SHIFTS, strobes, unknown_enables, load_misses, SHIFTS * LOADS, lock_misses,
               port_writes, SHIFTS * PORT_WRITES, closed_ports);
    $finish;
  end

endmodule
