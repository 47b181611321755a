// ============================================================================
// tsf_power_probe.sv
// Register hold and SRAM access probe of the workload
// ============================================================================

`timescale 1ns / 1ps

`define PROBE_SLICE tsf_tb.dut.u_slice0
`define PROBE_TOP   tsf_tb.dut

// Bound into the bench from outside, so the locked bench stays unchanged.
bind tsf_tb tsf_power_probe u_power_probe ();

module tsf_power_probe;

  localparam int COLUMNS = 320;
  localparam int DEPTH   = 14;
  localparam int INDEX   = 4;
  localparam int LANES   = 3;

  // Every line describes the clock edge just before the falling edge at
  // which it is written. An edge column holds what was sampled half a cycle
  // before that edge, such as a load condition or an access. A value column
  // compares the registers now with the line before.
  integer      file;
  string       path;
  bit          header_written;
  int          column;
  logic [7:0]  sampled  [COLUMNS];
  logic [7:0]  previous [COLUMNS];
  bit          is_edge  [COLUMNS];
  logic [8*COLUMNS-1:0] row;

  initial begin
    if (!$value$plusargs("power_probe=%s", path)) path = "power_probe.txt";
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "power probe: cannot open %s", path);
    $fwrite(file, "probe %0d\n", COLUMNS);
  end

  final $fclose(file);

  // ring sizes of the search
  initial begin
    if ($bits(`PROBE_SLICE.u_search.entry_valid) != 2 * DEPTH
        || $bits(`PROBE_SLICE.u_search.head_index) != 2 * INDEX
        || $bits(`PROBE_SLICE.u_search.window_history) != 2 * LANES * 8) begin
      $fatal(1, "power probe: the search's rings differ from %0d entries and %0d lanes a window", DEPTH, LANES);
    end
  end

  task automatic put(input string name, input string measure, input int weight, input bit edge_value,
                     input logic [7:0] value);
    if (column >= COLUMNS) $fatal(1, "power probe: more than %0d columns", COLUMNS);
    if (!header_written) $fwrite(file, "column %0d %s %s %0d %s\n", column, name, measure, weight,
                                 edge_value ? "edge" : "value");
    sampled[column] = value;
    is_edge[column] = edge_value;
    column++;
  endtask

  // hold when the load condition is low, so 1 means the register holds
  task automatic hold(input string name, input int weight, input logic load);
    put(name, "hold", weight, 1'b1, {7'd0, ~load});
  endtask

  task automatic idle(input string name, input int weight, input logic valid);
    put(name, "idle", weight, 1'b1, {7'd0, ~valid});
  endtask

  task automatic same(input string name, input int weight, input bit unchanged);
    put(name, "same", weight, 1'b0, {7'd0, unchanged});
  endtask

  task automatic count(input string name, input string measure, input int events);
    put(name, measure, 1, 1'b1, 8'(events));
  endtask

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] value, input int shift);
    logic [DEPTH-1:0] result;
    for (int index = 0; index < DEPTH; index++) begin
      result[(index + shift + 2 * DEPTH) % DEPTH] = value[index];
    end
    return result;
  endfunction

  // ==========================================================================
  // Register values of the line before
  // ==========================================================================

  logic [36:0]  fit_s5_last;
  logic [152:0] fit_s6_last;
  logic [151:0] fit_s7_last;
  logic [104:0] fit_s8_last;
  logic [63:0]  bank_dout_last [2];
  logic [31:0]  bucket_dout_last [2];
  logic [5:0]   read_tag_last [2];
  logic [5:0]   land_tag_last [2];
  logic [15:0]  window_next_last;
  logic [27:0]  entry_landed_last;
  logic [27:0]  entry_valid_last;
  logic [37:0]  head_data_last;
  logic [38:0]  bist_last;
  logic [7:0]   emit_read_last;
  logic [7:0]   emit_format_last;
  logic [2:0]   buffer_count_last;
  logic [2:0]   queue_count_last;
  logic [7:0]   win_pad_last;
  logic [7:0]   head_index_last;
  logic [7:0]   tail_index_last;

  logic [39:0]  word_last [4];
  logic [7:0]   merge_previous_last [4];
  logic [7:0]   counters_last [4];
  logic [63:0]  hold_record_last;
  logic [63:0]  next_record_last;
  logic [7:0]   merger_input_last;
  logic [25:0]  apb_load_last;
  logic [63:0]  mbist_load_last;

  // read enables one edge back, for the read-data registers
  logic [1:0]   bank_read_before;
  logic [1:0]   bucket_read_before;

  // SRAM read bookkeeping
  bit           pending [2][DEPTH];
  logic [7:0]   last_state_address [2];
  bit           last_state_valid [2];

  always @(negedge tsf_tb.clk) begin
    column = 0;
    slice_loads();
    slice_stages();
    slice_srams();
    top_stages();
    write_row();
  end

  // The row is written whole, the first column in its lowest byte.
  task automatic write_row();
    row = '0;
    for (int index = 0; index < column; index++) begin
      row[8 * index +: 8] = is_edge[index] ? previous[index] : sampled[index];
      previous[index]     = sampled[index];
    end
    if (!header_written) $fwrite(file, "columns %0d\n", column);
    header_written = 1'b1;
    $fwrite(file, "%0.3f %h\n", $realtime, row);
  endtask

  // ==========================================================================
  // Slice 0: registers with a load condition and no gate
  // ==========================================================================

  task automatic slice_loads();
    logic       clear;
    logic       store;
    logic       first;
    logic [1:0] slot;
    logic       window_reset;
    logic       new_row;
    logic [1:0] landed;
    logic [2:0] state;
    logic       running;
    logic       scanning;

    clear = `PROBE_SLICE.u_bucket_writer.window_clear;
    store = `PROBE_SLICE.u_bucket_writer.store;
    first = `PROBE_SLICE.u_bucket_writer.store_first;
    slot  = `PROBE_SLICE.u_bucket_writer.slot;
    for (int index = 0; index < 4; index++) begin
      hold("u_bucket_writer.slot_count", 8, clear | (store & (slot == 2'(index))));
      hold("u_bucket_writer.slot_written", 8, clear | (store & first & (slot == 2'(index)))
           | (`PROBE_SLICE.u_bucket_writer.write_fire & (`PROBE_SLICE.u_bucket_writer.write_slot == 2'(index))));
      hold("u_bucket_writer.slot_row", 7, ~clear & store & first & (slot == 2'(index)));
      hold("u_bucket_writer.slot_used", 1, clear | (store & first & (slot == 2'(index)))
           | (`PROBE_SLICE.u_bucket_writer.slot_release
              & (`PROBE_SLICE.u_bucket_writer.slot_release_index == 2'(index))));
    end

    window_reset = `PROBE_SLICE.u_search.window_reset;
    new_row      = `PROBE_SLICE.u_search.new_row;
    for (int w = 0; w < 2; w++) begin
      logic from0;
      logic from1;
      from0 = `PROBE_SLICE.u_search.land_valid[0] & (`PROBE_SLICE.u_search.land_window[0] == 1'(w));
      from1 = `PROBE_SLICE.u_search.land_valid[1] & (`PROBE_SLICE.u_search.land_window[1] == 1'(w));
      landed[w] = from0 | from1;
      hold("u_search.head_index", INDEX, ~window_reset);
      hold("u_search.tail_index", INDEX, ~window_reset);
      hold("u_search.window_count", 8, window_reset | new_row);
      hold("u_search.window_row", 2, ~window_reset & new_row);
      hold("u_search.window_last_valid", 1, window_reset | new_row | landed[w]);
    end
    same("u_search.head_index", 2 * INDEX, `PROBE_SLICE.u_search.head_index == head_index_last);
    same("u_search.tail_index", 2 * INDEX, `PROBE_SLICE.u_search.tail_index == tail_index_last);
    head_index_last = `PROBE_SLICE.u_search.head_index;
    tail_index_last = `PROBE_SLICE.u_search.tail_index;
    hold("u_search.win_pad", 8, ~(`PROBE_SLICE.u_search.open_next & `PROBE_SLICE.u_search.win_open
                                 & (`PROBE_SLICE.u_search.pad_limit == `PROBE_SLICE.u_search.win_pad)
                                 & ((`PROBE_SLICE.u_search.limit[8] ? 8'd255 : `PROBE_SLICE.u_search.limit[7:0])
                                    < `PROBE_SLICE.u_search.win_pad)));
    same("u_search.win_pad", 8, `PROBE_SLICE.u_search.win_pad == win_pad_last);
    win_pad_last = `PROBE_SLICE.u_search.win_pad;
    hold("u_search.due_limit", 8, window_reset | (`PROBE_SLICE.u_search.row_active & ~new_row
                                                   & (`PROBE_SLICE.u_search.distance >= 3'd4)
                                                   & (`PROBE_SLICE.u_search.current_row >= 7'd2)));
    hold("u_search.current_row", 7, ~window_reset & new_row);
    hold("u_search.gap", 3, `PROBE_SLICE.u_search.accept_cluster | (`PROBE_SLICE.u_search.gap != 3'd7));
    hold("u_search.mark_wait", 2, `PROBE_SLICE.u_search.mark_next | (`PROBE_SLICE.u_search.mark_wait != 2'd0));
    hold("u_search.row_active", 1, window_reset | new_row);
    hold("u_search.row_started", 1, window_reset | new_row | `PROBE_SLICE.u_search.accept_cluster);

    hold("u_cand_table.buffer_tail", 2, `PROBE_SLICE.u_cand_table.buffer_push);
    hold("u_cand_table.buffer_head", 2, `PROBE_SLICE.u_cand_table.buffer_pop);

    state    = `PROBE_SLICE.u_emitter.state;
    running  = `PROBE_SLICE.u_emitter.current_valid & `PROBE_SLICE.u_emitter.current_ready;
    scanning = running & ~`PROBE_SLICE.u_emitter.scan_finished
             & (~`PROBE_SLICE.u_emitter.candidate_valid | `PROBE_SLICE.u_emitter.emit_grant);
    window_reset = `PROBE_SLICE.u_emitter.window_reset;
    hold("u_emitter.segment_count", 16, window_reset | (`PROBE_SLICE.u_emitter.record_push
                                                         & (`PROBE_SLICE.u_emitter.segment_count != 16'hffff)));
    hold("u_emitter.scan_from", 8, ~window_reset & ((~`PROBE_SLICE.u_emitter.current_valid
                                                     & (|`PROBE_SLICE.u_emitter.oldest)) | scanning));
    hold("u_emitter.candidate_rank", 7, ~window_reset & scanning);
    hold("u_emitter.candidate_valid", 1, window_reset | (~`PROBE_SLICE.u_emitter.current_valid
                                                         & (|`PROBE_SLICE.u_emitter.oldest)) | scanning);
    hold("u_emitter.current_valid", 1, window_reset | (~`PROBE_SLICE.u_emitter.current_valid
                                                       & (|`PROBE_SLICE.u_emitter.oldest))
         | (running & `PROBE_SLICE.u_emitter.scan_finished));
    hold("u_emitter.{current_slot,current_row}", 9, ~window_reset & ~`PROBE_SLICE.u_emitter.current_valid
                                                     & (|`PROBE_SLICE.u_emitter.oldest));
    hold("u_emitter.queue_tail", 7, `PROBE_SLICE.u_emitter.queue_push);
    hold("u_emitter.queue_head", 7, `PROBE_SLICE.u_emitter.queue_pop);
    hold("u_emitter.seg_valid", 1, `PROBE_SLICE.u_emitter.out_free);
    hold("u_emitter.state", 3, ((state == 3'd0) & `PROBE_SLICE.u_emitter.accept_marker)
                               | ((state == 3'd1) & `PROBE_SLICE.u_emitter.pipeline_idle)
                               | ((state == 3'd2) & `PROBE_SLICE.u_emitter.emit_done)
                               | ((state == 3'd3) & `PROBE_SLICE.u_emitter.close_ready)
                               | (state >= 3'd4));
    hold("u_emitter.{marker_window,marker_leave,marker_start}", 10,
         (state == 3'd0) & `PROBE_SLICE.u_emitter.accept_marker);
    hold("u_emitter.window_number", 8, state == 3'd4);
  endtask

  // ==========================================================================
  // Slice 0: registers that load every cycle
  // ==========================================================================

  task automatic slice_stages();
    logic [36:0]  fit_s5;
    logic [152:0] fit_s6;
    logic [151:0] fit_s7;
    logic [104:0] fit_s8;
    logic [5:0]   tag;
    logic [37:0]  head;
    logic [38:0]  bist;
    logic [7:0]   emit_read;
    logic [7:0]   emit_format;

    fit_s5 = {`PROBE_SLICE.u_fit.s5_matched, `PROBE_SLICE.u_fit.s5_far, `PROBE_SLICE.u_fit.s5_bank,
              `PROBE_SLICE.u_fit.s5_x, `PROBE_SLICE.u_fit.s5_t, `PROBE_SLICE.u_fit.s5_row,
              `PROBE_SLICE.u_fit.s5_rank};
    idle("u_fit.s5_{matched,far,bank,x,t,row,rank}", $bits(fit_s5), `PROBE_SLICE.u_fit.s4_valid);
    same("u_fit.s5_{matched,far,bank,x,t,row,rank}", $bits(fit_s5), fit_s5 == fit_s5_last);
    fit_s5_last = fit_s5;

    fit_s6 = {`PROBE_SLICE.u_fit.s6_far, `PROBE_SLICE.u_fit.s6_gain_a, `PROBE_SLICE.u_fit.s6_gain_b,
              `PROBE_SLICE.u_fit.s6_residual_x, `PROBE_SLICE.u_fit.s6_residual_t,
              `PROBE_SLICE.u_fit.s6_predict_x, `PROBE_SLICE.u_fit.s6_predict_t, `PROBE_SLICE.u_fit.s6_sxf,
              `PROBE_SLICE.u_fit.s6_stf, `PROBE_SLICE.u_fit.s6_hits, `PROBE_SLICE.u_fit.s6_quality,
              `PROBE_SLICE.u_fit.s6_first_row, `PROBE_SLICE.u_fit.s6_x, `PROBE_SLICE.u_fit.s6_t,
              `PROBE_SLICE.u_fit.s6_slot, `PROBE_SLICE.u_fit.s6_rank};
    idle("u_fit.s6_{far,gain_a,gain_b,residual_x,residual_t,predict_x,predict_t,sxf,stf,hits,quality,first_row,x,t,slot,rank}",
         $bits(fit_s6), `PROBE_SLICE.u_fit.s5_valid);
    same("u_fit.s6_{far,gain_a,gain_b,residual_x,residual_t,predict_x,predict_t,sxf,stf,hits,quality,first_row,x,t,slot,rank}",
         $bits(fit_s6), fit_s6 == fit_s6_last);
    fit_s6_last = fit_s6;

    fit_s7 = {`PROBE_SLICE.u_fit.s7_correct_x, `PROBE_SLICE.u_fit.s7_correct_t, `PROBE_SLICE.u_fit.s7_correct_sx,
              `PROBE_SLICE.u_fit.s7_correct_st, `PROBE_SLICE.u_fit.s7_predict_x, `PROBE_SLICE.u_fit.s7_predict_t,
              `PROBE_SLICE.u_fit.s7_sxf, `PROBE_SLICE.u_fit.s7_stf, `PROBE_SLICE.u_fit.s7_hits,
              `PROBE_SLICE.u_fit.s7_quality, `PROBE_SLICE.u_fit.s7_quality_step,
              `PROBE_SLICE.u_fit.s7_first_row, `PROBE_SLICE.u_fit.s7_x, `PROBE_SLICE.u_fit.s7_t,
              `PROBE_SLICE.u_fit.s7_slot, `PROBE_SLICE.u_fit.s7_rank};
    idle("u_fit.s7_{correct_x,correct_t,correct_sx,correct_st,predict_x,predict_t,sxf,stf,hits,quality,quality_step,first_row,x,t,slot,rank}",
         $bits(fit_s7), `PROBE_SLICE.u_fit.s6_valid);
    same("u_fit.s7_{correct_x,correct_t,correct_sx,correct_st,predict_x,predict_t,sxf,stf,hits,quality,quality_step,first_row,x,t,slot,rank}",
         $bits(fit_s7), fit_s7 == fit_s7_last);
    fit_s7_last = fit_s7;

    fit_s8 = {`PROBE_SLICE.u_fit.s8_slot, `PROBE_SLICE.u_fit.s8_rank, `PROBE_SLICE.u_fit.s8_state,
              `PROBE_SLICE.u_fit.s8_hit};
    idle("u_fit.s8_{slot,rank,state,hit}", $bits(fit_s8), `PROBE_SLICE.u_fit.s7_valid);
    same("u_fit.s8_{slot,rank,state,hit}", $bits(fit_s8), fit_s8 == fit_s8_last);
    fit_s8_last = fit_s8;

    for (int bucket = 0; bucket < 2; bucket++) begin
      tag = {`PROBE_SLICE.u_search.read_window[bucket], `PROBE_SLICE.u_search.read_second[bucket],
             `PROBE_SLICE.u_search.read_entry[bucket]};
      idle("u_search.read_{window,second,entry}", 2 + INDEX, `PROBE_SLICE.u_search.tag_valid[bucket]);
      same("u_search.read_{window,second,entry}", 2 + INDEX, tag == read_tag_last[bucket]);
      read_tag_last[bucket] = tag;
      tag = {`PROBE_SLICE.u_search.land_window[bucket], `PROBE_SLICE.u_search.land_second[bucket],
             `PROBE_SLICE.u_search.land_entry[bucket]};
      idle("u_search.land_{window,second,entry}", 2 + INDEX, `PROBE_SLICE.u_search.read_valid[bucket]);
      same("u_search.land_{window,second,entry}", 2 + INDEX, tag == land_tag_last[bucket]);
      land_tag_last[bucket] = tag;
    end
    same("u_search.window_next", 16, `PROBE_SLICE.u_search.window_next == window_next_last);
    same("u_search.entry_landed", 2 * DEPTH, `PROBE_SLICE.u_search.entry_landed == entry_landed_last);
    same("u_search.entry_valid", 2 * DEPTH, `PROBE_SLICE.u_search.entry_valid == entry_valid_last);
    window_next_last  = `PROBE_SLICE.u_search.window_next;
    entry_landed_last = `PROBE_SLICE.u_search.entry_landed;
    entry_valid_last  = `PROBE_SLICE.u_search.entry_valid;

    // the port register, needed while the distributor shows a word
    head = {`PROBE_SLICE.u_bucket_writer.head_data, `PROBE_SLICE.u_bucket_writer.marker_data};
    idle("u_bucket_writer.{head_data,marker_data}", 38, `PROBE_SLICE.u_bucket_writer.clu_pend);
    same("u_bucket_writer.{head_data,marker_data}", 38, head == head_data_last);
    head_data_last = head;

    bist = {`PROBE_SLICE.u_bist.enable_in, `PROBE_SLICE.u_bist.men_in, `PROBE_SLICE.u_bist.wen_in,
            `PROBE_SLICE.u_bist.ren_in, `PROBE_SLICE.u_bist.portb_in, `PROBE_SLICE.u_bist.data_in,
            `PROBE_SLICE.u_bist.addr_in, `PROBE_SLICE.u_bist.mem_bist_en, `PROBE_SLICE.u_bist.mem_men,
            `PROBE_SLICE.u_bist.enable_after, `PROBE_SLICE.u_bist.mem_wen, `PROBE_SLICE.u_bist.mem_ren,
            `PROBE_SLICE.u_bist.mem_portb, `PROBE_SLICE.u_bist.mem_data, `PROBE_SLICE.u_bist.mem_addr,
            `PROBE_SLICE.u_bist.read_data, `PROBE_SLICE.u_bist.check_valid, `PROBE_SLICE.u_bist.read_portb,
            `PROBE_SLICE.u_bist.read_data_expect, `PROBE_SLICE.u_bist.check_portb,
            `PROBE_SLICE.u_bist.check_expect, `PROBE_SLICE.u_bist.bist_fail};
    idle("u_bist.*", $bits(bist), `PROBE_SLICE.u_bist.bist_en | `PROBE_SLICE.u_bist.func_block
                                  | `PROBE_SLICE.u_bist.men_in | `PROBE_SLICE.u_bist.mem_men
                                  | `PROBE_SLICE.u_bist.read_data | `PROBE_SLICE.u_bist.check_valid);
    same("u_bist.*", $bits(bist), bist == bist_last);
    bist_last = bist;

    emit_read   = {`PROBE_SLICE.u_emitter.read_bank, `PROBE_SLICE.u_emitter.read_row};
    emit_format = {`PROBE_SLICE.u_emitter.format_bank, `PROBE_SLICE.u_emitter.format_row};
    idle("u_emitter.{read_bank,read_row}", 8, `PROBE_SLICE.u_emitter.emit_grant);
    same("u_emitter.{read_bank,read_row}", 8, emit_read == emit_read_last);
    idle("u_emitter.{format_bank,format_row}", 8, `PROBE_SLICE.u_emitter.read_valid);
    same("u_emitter.{format_bank,format_row}", 8, emit_format == emit_format_last);
    emit_read_last   = emit_read;
    emit_format_last = emit_format;

    same("u_cand_table.buffer_count", 3, `PROBE_SLICE.u_cand_table.buffer_count == buffer_count_last);
    same("u_emitter.queue_count", 3, `PROBE_SLICE.u_emitter.queue_count == queue_count_last);
    buffer_count_last = `PROBE_SLICE.u_cand_table.buffer_count;
    queue_count_last  = `PROBE_SLICE.u_emitter.queue_count;
  endtask

  // ==========================================================================
  // Slice 0: SRAM accesses and their read-data registers
  // ==========================================================================

  task automatic slice_srams();
    logic [1:0] bank_read;
    logic [1:0] bank_write;
    logic [1:0] bucket_read;
    logic [1:0] bucket_write;
    logic [1:0] state_read;
    logic [1:0] emitter_read;
    logic [1:0] repeat_read;
    int         used   [2];
    int         wasted [2];
    logic       restart;

    bank_read    = {`PROBE_SLICE.u_bank1.men_pin & ~`PROBE_SLICE.u_bank1.wen,
                    `PROBE_SLICE.u_bank0.men_pin & ~`PROBE_SLICE.u_bank0.wen};
    bank_write   = {`PROBE_SLICE.u_bank1.men_pin & `PROBE_SLICE.u_bank1.wen,
                    `PROBE_SLICE.u_bank0.men_pin & `PROBE_SLICE.u_bank0.wen};
    bucket_read  = {`PROBE_SLICE.u_bucket1.b_men_pin, `PROBE_SLICE.u_bucket0.b_men_pin};
    bucket_write = {`PROBE_SLICE.u_bucket1.a_men_pin, `PROBE_SLICE.u_bucket0.a_men_pin};
    state_read   = `PROBE_SLICE.u_cand_table.read_take;
    emitter_read = {`PROBE_SLICE.u_cand_table.emit_grant & `PROBE_SLICE.u_cand_table.emit_bank,
                    `PROBE_SLICE.u_cand_table.emit_grant & ~`PROBE_SLICE.u_cand_table.emit_bank};

    // A state read of the address that the bank read last, with no write to
    // it since, could have been served from a register.
    for (int bank = 0; bank < 2; bank++) begin
      repeat_read[bank] = state_read[bank] & last_state_valid[bank]
                        & (`PROBE_SLICE.u_cand_table.bank_addr[bank] == last_state_address[bank]);
      if (bank_write[bank] && `PROBE_SLICE.u_cand_table.bank_addr[bank] == last_state_address[bank]) begin
        last_state_valid[bank] = 1'b0;
      end
      if (state_read[bank]) begin
        last_state_valid[bank]   = 1'b1;
        last_state_address[bank] = `PROBE_SLICE.u_cand_table.bank_addr[bank];
      end
    end

    // A landed refill hit is used once a stored cluster compares it in a lane,
    // and wasted when its entry is dropped or the row moves on first. Even
    // entries are filled from bucket 0 and odd ones from bucket 1.
    used    = '{0, 0};
    wasted  = '{0, 0};
    restart = `PROBE_SLICE.u_search.new_row | `PROBE_SLICE.u_search.window_reset;
    if (`PROBE_SLICE.u_search.store) begin
      for (int w = 0; w < 2; w++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [DEPTH-1:0] tested;
          tested = rotate(`PROBE_SLICE.u_search.first_good[w], lane) & `PROBE_SLICE.u_search.keep[w]
                 & `PROBE_SLICE.u_search.entry_landed[w] & `PROBE_SLICE.u_search.in_reach[w];
          for (int index = 0; index < DEPTH; index++) begin
            if (tested[index] && pending[w][index]) begin
              pending[w][index] = 1'b0;
              used[index % 2]++;
            end
          end
        end
      end
    end
    for (int w = 0; w < 2; w++) begin
      for (int index = 0; index < DEPTH; index++) begin
        logic dropped;
        dropped = `PROBE_SLICE.u_search.entry_valid[w][index]
                & (restart | ~`PROBE_SLICE.u_search.keep[w][index]);
        if (dropped && pending[w][index]) begin
          pending[w][index] = 1'b0;
          wasted[index % 2]++;
        end
      end
    end
    if (restart) begin
      for (int bucket = 0; bucket < 2; bucket++) begin
        wasted[bucket] += int'(`PROBE_SLICE.u_search.read_valid[bucket]) + int'(`PROBE_SLICE.u_search.land_valid[bucket]);
      end
    end else begin
      for (int w = 0; w < 2; w++) begin
        for (int index = 0; index < DEPTH; index++) begin
          if (`PROBE_SLICE.u_search.land_at[w][index]) begin
            pending[w][index] = 1'b1;
          end
        end
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      string name;
      name = $sformatf("u_bank%0d", bank);
      count(name, "write", int'(bank_write[bank]));
      count(name, "read", int'(bank_read[bank]));
      count(name, "state_read", int'(state_read[bank]));
      count(name, "emitter_read", int'(emitter_read[bank]));
      count(name, "repeat_read", int'(repeat_read[bank]));
      idle({name, ".dout_q"}, 64, bank_read_before[bank]);
      same({name, ".dout_q"}, 64,
           (bank == 0 ? `PROBE_SLICE.u_bank0.dout_q : `PROBE_SLICE.u_bank1.dout_q) == bank_dout_last[bank]);
      bank_dout_last[bank] = bank == 0 ? `PROBE_SLICE.u_bank0.dout_q : `PROBE_SLICE.u_bank1.dout_q;
    end
    for (int bucket = 0; bucket < 2; bucket++) begin
      string name;
      name = $sformatf("u_bucket%0d", bucket);
      count(name, "write", int'(bucket_write[bucket]));
      count(name, "read", int'(bucket_read[bucket]));
      count(name, "refill_used", used[bucket]);
      count(name, "refill_wasted", wasted[bucket]);
      idle({name, ".b_dout_q"}, 32, bucket_read_before[bucket]);
      same({name, ".b_dout_q"}, 32,
           (bucket == 0 ? `PROBE_SLICE.u_bucket0.b_dout_q : `PROBE_SLICE.u_bucket1.b_dout_q) == bucket_dout_last[bucket]);
      bucket_dout_last[bucket] = bucket == 0 ? `PROBE_SLICE.u_bucket0.b_dout_q : `PROBE_SLICE.u_bucket1.b_dout_q;
    end
    bank_read_before   = bank_read;
    bucket_read_before = bucket_read;
  endtask

  // ==========================================================================
  // Top: distributor stages and merger
  // ==========================================================================

  // distributor stages, gathered so that a task can index them
  logic [3:0]        sector_take;
  logic [3:0]        sector_forward;
  logic [3:0]        sector_kill_start;
  logic [3:0]        sector_accept;
  logic [3:0]        sector_flushing;
  logic [3:0]        sector_port_valid;
  logic [3:0]        sector_port_ready;
  logic [3:0]        sector_clu_valid;
  logic [3:0]        sector_close;
  logic [3:0]        sector_pend_load;
  logic [3:0][39:0]  sector_word;
  logic [3:0][39:0]  sector_clu_data;
  logic [3:0][1:0]   sector_kill_state;
  logic [3:0][7:0]   sector_merge_previous;
  logic [3:0][7:0]   sector_counters;

  for (genvar sector = 0; sector < 4; sector++) begin : g_sector
    assign sector_take[sector]           = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.take;
    assign sector_forward[sector]        = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.forward_cluster;
    assign sector_kill_start[sector]     = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.kill_start;
    assign sector_accept[sector]         = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.accept;
    assign sector_flushing[sector]       = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.flushing;
    assign sector_port_valid[sector]     = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.port_valid;
    assign sector_port_ready[sector]     = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.port_ready;
    assign sector_clu_valid[sector]      = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.clu_valid;
    assign sector_close[sector]          = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.close;
    assign sector_pend_load[sector]      = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.forced_load
                                         | `PROBE_TOP.u_distributor.g_sector[sector].u_stage.drop_output
                                         | `PROBE_TOP.u_distributor.g_sector[sector].u_stage.head_load
                                         | `PROBE_TOP.u_distributor.g_sector[sector].u_stage.accept;
    assign sector_word[sector]           = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.word;
    assign sector_clu_data[sector]       = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.clu_data;
    assign sector_kill_state[sector]     = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.kill_state;
    assign sector_merge_previous[sector] = `PROBE_TOP.u_distributor.g_sector[sector].u_stage.merge_previous;
    assign sector_counters[sector]       = {`PROBE_TOP.u_distributor.g_sector[sector].u_stage.queue_count,
                                            `PROBE_TOP.u_distributor.g_sector[sector].u_stage.read_pointer,
                                            `PROBE_TOP.u_distributor.g_sector[sector].u_stage.discard_count};
  end

  task automatic top_stages();
    logic [7:0]  merger_input;
    logic [25:0] apb_load;
    logic [63:0] mbist_load;

    for (int sector = 0; sector < 4; sector++) begin
      logic        take;
      logic        marker;
      logic        forward;
      logic        kill_start;
      logic        accept;
      logic [39:0] clu_data;
      logic [1:0]  kill_state;
      logic        clu_valid;

      take       = sector_take[sector];
      marker     = sector_word[sector][39];
      forward    = sector_forward[sector];
      kill_start = sector_kill_start[sector];
      accept     = sector_accept[sector];
      clu_data   = sector_clu_data[sector];
      kill_state = sector_kill_state[sector];
      clu_valid  = sector_clu_valid[sector];

      idle("u_distributor.g_sector[*].u_stage.word", 40, sector_port_valid[sector] & sector_port_ready[sector]);
      same("u_distributor.g_sector[*].u_stage.word", 40, sector_word[sector] == word_last[sector]);
      word_last[sector] = sector_word[sector];
      same("u_distributor.g_sector[*].u_stage.merge_previous", 8,
           sector_merge_previous[sector] == merge_previous_last[sector]);
      merge_previous_last[sector] = sector_merge_previous[sector];
      same("u_distributor.g_sector[*].u_stage.{queue_count,read_pointer,discard_count}", 8,
           sector_counters[sector] == counters_last[sector]);
      counters_last[sector] = sector_counters[sector];

      hold("u_distributor.g_sector[*].u_stage.previous_position", 15, forward);
      hold("u_distributor.g_sector[*].u_stage.active", 1, kill_start | (take & marker));
      hold("u_distributor.g_sector[*].u_stage.have_previous", 1, (take & marker) | forward);
      hold("u_distributor.g_sector[*].u_stage.{last_window,join_window}", 16, accept & clu_data[39]);
      hold("u_distributor.g_sector[*].u_stage.slice_joined", 1, accept & clu_data[39] & (clu_data[9] | clu_data[8]));
      hold("u_distributor.g_sector[*].u_stage.kill_state", 2,
           ((kill_state == 2'd0) & kill_start) | ((kill_state == 2'd1) & ~clu_valid)
           | ((kill_state == 2'd2) & (accept | (sector_close[sector] & ~clu_valid))));
      hold("u_distributor.g_sector[*].u_stage.write_pointer", 2, ~(sector_flushing[sector] | kill_start));
      hold("u_distributor.g_sector[*].u_stage.clu_pend", 1, sector_pend_load[sector]);
    end

    idle("u_merger.hold_record", 64, `PROBE_TOP.u_merger.pin_valid | `PROBE_TOP.u_merger.up_valid);
    same("u_merger.hold_record", 64, `PROBE_TOP.u_merger.hold_record == hold_record_last);
    hold_record_last = `PROBE_TOP.u_merger.hold_record;
    hold("u_merger.next_record", 64, ~`PROBE_TOP.u_merger.keep_next);
    idle("u_merger.next_record", 64, `PROBE_TOP.u_merger.up_valid);
    same("u_merger.next_record", 64, `PROBE_TOP.u_merger.next_record == next_record_last);
    next_record_last = `PROBE_TOP.u_merger.next_record;
    for (int sector = 0; sector < 4; sector++) begin
      hold("u_merger.first_window", 8, `PROBE_TOP.u_merger.join_pulse[sector]);
      hold("u_merger.{done,leaving}", 2, `PROBE_TOP.u_merger.send_end
           | (`PROBE_TOP.u_merger.take_end & (`PROBE_TOP.u_merger.select_index == 2'(sector))));
    end
    hold("u_merger.current_window", 8,
         ((`PROBE_TOP.u_merger.remaining == 4'd0) & (`PROBE_TOP.u_merger.join_pulse != 4'd0))
         | ((`PROBE_TOP.u_merger.remaining != 4'd0) & (`PROBE_TOP.u_merger.send_end | `PROBE_TOP.u_merger.skip_window)));
    hold("u_merger.segment_count", 16, `PROBE_TOP.u_merger.send_end
         | (`PROBE_TOP.u_merger.forward_segment & (`PROBE_TOP.u_merger.segment_count != 16'hffff)));
    merger_input = {`PROBE_TOP.u_merger.g_input[0].u_buffer.count, `PROBE_TOP.u_merger.g_input[1].u_buffer.count,
                    `PROBE_TOP.u_merger.g_input[2].u_buffer.count, `PROBE_TOP.u_merger.g_input[3].u_buffer.count};
    same("u_merger.g_input[*].u_buffer.count", 8, merger_input == merger_input_last);
    merger_input_last = merger_input;

    // The register map and the BIST controller are seen by their values only.
    // A register whose load condition is low keeps its value, so the share of
    // unchanged cycles bounds the share with the condition low from above.
    apb_load = {`PROBE_TOP.u_apb_regs.cfg_min_hits, `PROBE_TOP.u_apb_regs.cfg_tol_x, `PROBE_TOP.u_apb_regs.cfg_tol_t,
                `PROBE_TOP.u_apb_regs.sector_enable, `PROBE_TOP.u_apb_regs.alive_count};
    same("u_apb_regs.{cfg_min_hits,cfg_tol_x,cfg_tol_t,sector_enable,alive_count}", 26, apb_load == apb_load_last);
    apb_load_last = apb_load;
    mbist_load = {`PROBE_TOP.u_mbist.address, `PROBE_TOP.u_mbist.bist_addr, `PROBE_TOP.u_mbist.fail,
                  `PROBE_TOP.u_mbist.state, `PROBE_TOP.u_mbist.element, `PROBE_TOP.u_mbist.wait_count,
                  `PROBE_TOP.u_mbist.busy, `PROBE_TOP.u_mbist.done, `PROBE_TOP.u_mbist.pass,
                  `PROBE_TOP.u_mbist.bist_data, `PROBE_TOP.u_mbist.bist_portb, `PROBE_TOP.u_mbist.ports_closed,
                  `PROBE_TOP.u_mbist.step, `PROBE_TOP.u_mbist.enable_next, 16'd0};
    same("u_mbist.{address,bist_addr,fail,state,element,wait_count,busy,done,pass,bist_data,bist_portb,ports_closed,step,enable_next}",
         48, mbist_load == mbist_load_last);
    mbist_load_last = mbist_load;
  endtask

endmodule
