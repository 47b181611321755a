// ============================================================================
// tsf_tb.sv
// Self-checking top-level testbench of Slough-TSF
// ============================================================================

module tsf_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int SECTORS    = 4;
  localparam int STIM_DEPTH = 8192;
  localparam int SEG_DEPTH  = 2048;
  localparam int END_DEPTH  = 512;
  localparam int REG_DEPTH  = 512;
  localparam int ROW_HITS   = 128;

  localparam logic [3:0] KIND_WORD    = 4'h0;
  localparam logic [3:0] KIND_BARRIER = 4'h1;
  localparam logic [3:0] KIND_PHASE   = 4'h2;
  localparam logic [3:0] KIND_END     = 4'hF;

  localparam logic [63:0] LIST_END    = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [7:0]  LIST_PHASE  = 8'hC0;

  localparam logic [7:0]  TAG_FORMULA  = 8'hF0;
  localparam logic [7:0]  TAG_WATCHDOG = 8'hF1;
  localparam logic [7:0]  TAG_PARAM    = 8'hF2;
  localparam logic [7:0]  TAG_SCRIPT   = 8'hF3;
  localparam logic [7:0]  TAG_BOUND    = 8'hF4;
  localparam logic [7:0]  TAG_REFILL   = 8'hF5;
  localparam logic [7:0]  TAG_FROM     = 8'hF6;

  // register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_KILL      = 12'h008;
  localparam logic [11:0] REG_CFG       = 12'h00C;
  localparam logic [11:0] REG_STATUS    = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL = 12'h014;
  localparam logic [11:0] REG_STORED    = 12'h020;
  localparam logic [11:0] REG_DROPPED   = 12'h030;
  localparam logic [11:0] REG_DISCARDED = 12'h040;
  localparam logic [11:0] REG_SEGMENTS  = 12'h050;
  localparam logic [11:0] REG_WINDOWS   = 12'h060;
  localparam logic [11:0] REG_LATE      = 12'h064;

  localparam logic [31:0] ID_VALUE      = 32'h5453_4601;
  localparam logic [31:0] CTRL_RESET    = 32'h0000_000F;
  localparam logic [31:0] CFG_RESET     = 32'h0010_1004;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1A5F_0C9D;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  // Inputs start at their reset values, so that time 0 has no edge.
  logic        clk                = 1'b0;
  logic        rst_n              = 1'b0;
  logic [39:0] clu_data [SECTORS] = '{default: '0};
  logic [3:0]  clu_valid          = '0;
  wire  [3:0]  clu_ready;
  wire  [63:0] seg_tdata;
  wire         seg_tvalid;
  logic        seg_tready         = 1'b0;
  wire         seg_tlast;
  logic        pclk               = 1'b0;
  logic        presetn            = 1'b0;
  logic [11:0] paddr              = '0;
  logic        psel               = 1'b0;
  logic        penable            = 1'b0;
  logic        pwrite             = 1'b0;
  logic [31:0] pwdata             = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        tck                = 1'b0;
  logic        trst_n             = 1'b0;
  logic        tms                = 1'b1;
  logic        tdi                = 1'b0;
  wire         tdo;
  logic [7:0]  scan_in            = '0;
  wire  [7:0]  scan_out;
  logic        scan_en            = 1'b0;
  logic        test_mode          = 1'b0;

  tsf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clu0_data  (clu_data[0]),
    .clu0_valid (clu_valid[0]),
    .clu0_ready (clu_ready[0]),
    .clu1_data  (clu_data[1]),
    .clu1_valid (clu_valid[1]),
    .clu1_ready (clu_ready[1]),
    .clu2_data  (clu_data[2]),
    .clu2_valid (clu_valid[2]),
    .clu2_ready (clu_ready[2]),
    .clu3_data  (clu_data[3]),
    .clu3_valid (clu_valid[3]),
    .clu3_ready (clu_ready[3]),
    .seg_tdata  (seg_tdata),
    .seg_tvalid (seg_tvalid),
    .seg_tready (seg_tready),
    .seg_tlast  (seg_tlast),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // ==========================================================================
  // Run selection and failure
  // ==========================================================================
  // A run takes one or more case sets in turn.
  string test      = "workload";
  string case_set  = "workload";
  real   period_ns = 7.299;
  bit    failed    = 1'b0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (at %0t)", test == case_set ? test : {test, "/", case_set}, message, $time);
    failed = 1'b1;
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The three clocks start at odd offsets and never share an edge pattern.
  // clk_hold and tck_hold stop their clock low, keeping the phase of its
  // edges.
  bit clk_hold = 1'b0;
  bit tck_hold = 1'b0;

  initial begin
    #1.13;
    forever begin
      #(period_ns / 2.0);
      if (!clk_hold || clk) clk = ~clk;
    end
  end

  initial begin
    #3.71;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    #11.37;
    forever begin
      #25.0;
      if (!tck_hold || tck) tck = ~tck;
    end
  end

  // ==========================================================================
  // Reset action
  // ==========================================================================
  // A reset that is low from time 0 has no falling edge, so gate-level
  // registers take it only at the first rising edge of their clock. No port
  // of a domain is judged before that edge. A later reset acts at its edge.
  bit core_reset_acted = 1'b0;
  bit apb_reset_acted  = 1'b0;
  bit tap_reset_acted  = 1'b0;

  always @(posedge clk)  if (rst_n === 1'b0)   core_reset_acted <= 1'b1;
  always @(posedge pclk) if (presetn === 1'b0) apb_reset_acted  <= 1'b1;
  always @(posedge tck)  if (trst_n === 1'b0)  tap_reset_acted  <= 1'b1;

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [63:0] stim     [SECTORS * STIM_DEPTH];
  logic [63:0] exp_seg  [SECTORS * SEG_DEPTH];
  logic [63:0] exp_end  [END_DEPTH];
  logic [63:0] reg_list [REG_DEPTH];

  // The TAP's sets drive no clusters and have no case files.
  localparam logic [31:0] TAP_WATCHDOG_US = 32'd1000;

  function automatic bit has_case_files(string name);
    return name != "tap_update" && name != "status_handshake";
  endfunction

  task automatic load_cases();
    string name;

    if (!has_case_files(case_set)) begin
      foreach (stim[i])     stim[i]     = LIST_END;
      foreach (exp_seg[i])  exp_seg[i]  = LIST_END;
      foreach (exp_end[i])  exp_end[i]  = LIST_END;
      foreach (reg_list[i]) reg_list[i] = LIST_END;
      reg_list[0] = {TAG_WATCHDOG, 24'd0, TAP_WATCHDOG_US};
      return;
    end

    // Sentinels first, so that a missing or short file is caught below.
    foreach (stim[i])     stim[i]     = 64'hDEAD_DEAD_DEAD_DEAD;
    foreach (exp_seg[i])  exp_seg[i]  = 64'hDEAD_DEAD_DEAD_DEAD;
    foreach (exp_end[i])  exp_end[i]  = 64'hDEAD_DEAD_DEAD_DEAD;
    foreach (reg_list[i]) reg_list[i] = 64'hDEAD_DEAD_DEAD_DEAD;

    for (int s = 0; s < SECTORS; s++) begin
      name = $sformatf("tests/cases/%s_s%0d.hex", case_set, s);
      $readmemh(name, stim, s * STIM_DEPTH);
      if (stim[s * STIM_DEPTH] === 64'hDEAD_DEAD_DEAD_DEAD) fail({"cannot read ", name});
      name = $sformatf("tests/cases/%s_seg%0d.hex", case_set, s);
      $readmemh(name, exp_seg, s * SEG_DEPTH);
      if (!list_end_found(1, s * SEG_DEPTH, SEG_DEPTH)) fail({"cannot read ", name});
    end
    name = $sformatf("tests/cases/%s_end.hex", case_set);
    $readmemh(name, exp_end);
    if (!list_end_found(2, 0, END_DEPTH)) fail({"cannot read ", name});
    name = $sformatf("tests/cases/%s_regs.hex", case_set);
    $readmemh(name, reg_list);
    if (!list_end_found(3, 0, REG_DEPTH)) fail({"cannot read ", name});
    for (int s = 0; s < SECTORS; s++) begin
      bit found = 1'b0;
      for (int i = 0; i < STIM_DEPTH; i++)
        if (stim[s * STIM_DEPTH + i][63:60] == KIND_END) begin
          found = 1'b1;
          break;
        end
      if (!found) fail($sformatf("stimulus of sector %0d has no end entry", s));
    end
  endtask

  function automatic bit list_end_found(int which, int base, int depth);
    for (int i = 0; i < depth; i++) begin
      logic [63:0] entry;
      case (which)
        1:       entry = exp_seg[base + i];
        2:       entry = exp_end[base + i];
        default: entry = reg_list[base + i];
      endcase
      if (entry === LIST_END) return 1'b1;
      if (entry === 64'hDEAD_DEAD_DEAD_DEAD) return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic bit is_list_mark(logic [63:0] entry);
    return entry === LIST_END || entry[63:56] == LIST_PHASE;
  endfunction

  // Looks up a value that the generator gave for this run.
  function automatic logic [31:0] case_value(logic [7:0] tag, logic [15:0] key);
    for (int i = 0; i < REG_DEPTH; i++) begin
      if (reg_list[i] === LIST_END) break;
      if (reg_list[i][63:56] == tag && reg_list[i][47:32] == key) return reg_list[i][31:0];
    end
    fail($sformatf("case data lacks value %02h/%0d", tag, key));
    return '0;
  endfunction

  // whether the generator gave such a value
  function automatic bit case_holds(logic [7:0] tag, logic [15:0] key);
    for (int i = 0; i < REG_DEPTH; i++) begin
      if (reg_list[i] === LIST_END) break;
      if (reg_list[i][63:56] == tag && reg_list[i][47:32] == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Cluster sources and segment monitor
  // ==========================================================================
  longint  cycle = 0;

  int      src_ptr     [SECTORS] = '{default: 0};
  int      src_gap     [SECTORS] = '{default: 0};
  int      src_at      [SECTORS] = '{default: 0};
  int      src_release [SECTORS] = '{default: 0};
  bit      src_idle    [SECTORS] = '{default: 1'b0};
  int      accepted    [SECTORS] = '{default: 0};
  longint  accept_edge [SECTORS] = '{default: 0};

  int      exp_ptr [SECTORS] = '{default: 0};
  int      end_ptr       = 0;
  int      segments_seen = 0;
  int      ends_seen     = 0;
  int      ends_shown    = 0;
  longint  end_edge      = 0;

  // port timing for the throughput figure
  int      row_count   [SECTORS][128] = '{default: '{default: 0}};
  bit      row_open    [SECTORS]      = '{default: 1'b0};
  bit      row_first   [SECTORS]      = '{default: 1'b0};
  int      cur_row     [SECTORS]      = '{default: 0};
  int      last_pad    [SECTORS]      = '{default: 0};
  longint  row_start   [SECTORS]      = '{default: 0};
  longint  meas_sum    [SECTORS]      = '{default: 0};
  longint  form_sum    [SECTORS]      = '{default: 0};
  longint  meas_window [SECTORS][256] = '{default: '{default: 0}};
  int      port_window [SECTORS]      = '{default: 0};
  longint  mark_cycle  [256]          = '{default: 0};
  bit      mark_valid  [256]          = '{default: 1'b0};
  longint  flush_max     = 0;
  realtime traffic_start = 0;
  realtime traffic_end   = 0;

  // first acceptance of each row, and of the windows that the port closed
  typedef longint row_times_t [128];
  row_times_t row_times    [SECTORS] = '{default: '{default: -1}};
  row_times_t window_times [SECTORS][$];

  bit          seg_hold      = 1'b0;
  logic [63:0] seg_held_data = '0;
  logic        seg_held_last = 1'b0;

  function automatic int stored_hits(int s, int row);
    if (row < 0) return 0;
    return row_count[s][row] > ROW_HITS ? ROW_HITS : row_count[s][row];
  endfunction

  function automatic void note_accept(int s, logic [39:0] word);
    if (traffic_start == 0) traffic_start = $realtime;
    accepted[s]++;
    accept_edge[s] = cycle;
    if (word[39]) begin
      mark_cycle[word[7:0]] = cycle;
      mark_valid[word[7:0]] = 1'b1;
      port_window[s] = (int'(word[7:0]) + 1) % 256;
      row_open[s] = 1'b0;
      last_pad[s] = 0;
      for (int r = 0; r < 128; r++) row_count[s][r] = 0;
      window_times[s].push_back(row_times[s]);
      row_times[s] = '{default: -1};
    end else begin
      int row;
      int pad;
      row = int'(word[38:32]);
      pad = int'(word[31:24]);
      // out-of-order clusters never reach a slice
      if (row_open[s] && (row < cur_row[s] || (row == cur_row[s] && pad < last_pad[s]))) return;
      // The port takes the first words of a window while the slice still
      // flushes the previous one, so the first row of each window is left
      // out along with the last.
      if (!row_open[s] || row != cur_row[s]) begin
        if (row_open[s] && !row_first[s]) begin
          int n;
          int h;
          n = row_count[s][cur_row[s]];
          h = stored_hits(s, cur_row[s] - 1) + stored_hits(s, cur_row[s] - 2);
          meas_sum[s] += cycle - row_start[s];
          meas_window[s][port_window[s]] += cycle - row_start[s];
          form_sum[s] += longint'((n > (h + 1) / 2 ? n : (h + 1) / 2) + 6);
        end
        row_first[s] = !row_open[s];
        row_open[s]  = 1'b1;
        cur_row[s]   = row;
        row_start[s] = cycle;
        row_times[s][row] = cycle;
      end
      row_count[s][row]++;
      last_pad[s] = pad;
    end
  endfunction

  function automatic string record_text(logic [63:0] r);
    if (r[63:62] == 2'd0)
      return $sformatf("segment %016h (sector %0d window %0d rows %0d..%0d hits %0d x %0d sx %0d st %0d q %0d)",
                       r, r[61:60], r[59:52], r[51:45], r[44:38], r[37:34], r[33:24],
                       $signed(r[23:16]), $signed(r[15:8]), r[7:0]);
    if (r[63:62] == 2'd1)
      return $sformatf("end record %016h (window %0d mask %04b leave %0d count %0d)",
                       r, r[59:52], r[47:44], r[16], r[15:0]);
    return $sformatf("record %016h of unknown type", r);
  endfunction

  function automatic void check_record(logic [63:0] r, logic last);
    logic [63:0] expected;
    case (r[63:62])
      2'd0: begin
        int s;
        s = int'(r[61:60]);
        if (last) fail({"TLAST on ", record_text(r)});
        expected = exp_seg[s * SEG_DEPTH + exp_ptr[s]];
        if (is_list_mark(expected))
          fail($sformatf("sector %0d: unexpected %s", s, record_text(r)));
        if (r !== expected)
          fail($sformatf("sector %0d record %0d: got %s, expected %s", s, exp_ptr[s],
                         record_text(r), record_text(expected)));
        if (is_list_mark(exp_end[end_ptr]) || r[59:52] != exp_end[end_ptr][59:52])
          fail($sformatf("%s arrived while window %0d was open", record_text(r), exp_end[end_ptr][59:52]));
        exp_ptr[s]++;
        segments_seen++;
      end
      2'd1: begin
        if (!last) fail({"no TLAST on ", record_text(r)});
        expected = exp_end[end_ptr];
        if (is_list_mark(expected)) fail({"unexpected ", record_text(r)});
        if (r !== expected)
          fail($sformatf("end record %0d: got %s, expected %s", end_ptr, record_text(r),
                         record_text(expected)));
        for (int s = 0; s < SECTORS; s++) begin
          logic [63:0] pending;
          pending = exp_seg[s * SEG_DEPTH + exp_ptr[s]];
          if (!is_list_mark(pending) && pending[59:52] == r[59:52])
            fail($sformatf("%s came before %s", record_text(r), record_text(pending)));
        end
        end_ptr++;
        ends_seen++;
        traffic_end = $realtime;
      end
      default: fail({"bad ", record_text(r)});
    endcase
  endfunction

  always @(posedge clk) begin
    cycle++;

    // sources
    for (int s = 0; s < SECTORS; s++) begin
      if (rst_n !== 1'b1 || !core_reset_acted) begin
        clu_valid[s] <= 1'b0;
        src_gap[s] = 0;
      end else begin
        bit          take;
        logic [63:0] entry;
        take = clu_valid[s] && clu_ready[s];
        if (take) begin
          note_accept(s, clu_data[s]);
          src_ptr[s]++;
        end
        if (take || !clu_valid[s]) begin
          entry = stim[s * STIM_DEPTH + src_ptr[s]];
          case (entry[63:60])
            KIND_WORD: begin
              if (src_gap[s] < int'(entry[51:40])) begin
                src_gap[s]++;
                clu_valid[s] <= 1'b0;
              end else begin
                src_gap[s] = 0;
                clu_valid[s] <= 1'b1;
                clu_data[s]  <= entry[39:0];
              end
            end
            KIND_BARRIER: begin
              clu_valid[s] <= 1'b0;
              src_at[s] = int'(entry[15:0]);
              if (src_release[s] >= src_at[s]) src_ptr[s]++;
            end
            KIND_PHASE, KIND_END: begin
              clu_valid[s] <= 1'b0;
              src_idle[s] = 1'b1;
            end
            default: fail($sformatf("bad stimulus entry %016h of sector %0d", entry, s));
          endcase
        end
      end
    end

    // segment stream
    if (rst_n !== 1'b1 || !core_reset_acted) begin
      seg_hold = 1'b0;
    end else begin
      if (seg_hold && !(seg_tvalid === 1'b1 && seg_tdata === seg_held_data && seg_tlast === seg_held_last))
        fail($sformatf("segment stream changed a stalled word (%016h to valid %b data %016h)",
                       seg_held_data, seg_tvalid, seg_tdata));
      if (seg_tvalid === 1'b1 && !seg_hold && seg_tdata[63:62] == 2'd1) begin
        end_edge = cycle - 1;
        ends_shown++;
      end
      if (seg_tvalid === 1'b1 && !seg_hold && seg_tdata[63:62] == 2'd1 && mark_valid[seg_tdata[59:52]]) begin
        if (cycle - mark_cycle[seg_tdata[59:52]] > flush_max) flush_max = cycle - mark_cycle[seg_tdata[59:52]];
        mark_valid[seg_tdata[59:52]] = 1'b0;
      end
      if (seg_tvalid === 1'b1 && seg_tready) check_record(seg_tdata, seg_tlast);
      else if (seg_tvalid !== 1'b0 && seg_tvalid !== 1'b1) fail("seg_tvalid is unknown");
      seg_hold      = seg_tvalid === 1'b1 && !seg_tready;
      seg_held_data = seg_tdata;
      seg_held_last = seg_tlast;
    end
  end

  // ==========================================================================
  // Segment stream ready
  // ==========================================================================
  // 0 holds it low, 1 holds it high, 2 draws random stretches.
  int ready_mode  = 0;
  int ready_left  = 0;
  int ready_style = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: seg_tready <= 1'b0;
      1: seg_tready <= 1'b1;
      default: begin
        if (ready_left == 0) begin
          ready_style = $urandom_range(0, 9);
          case (ready_style)
            0, 1, 2, 3: ready_left = $urandom_range(1, 40);
            4, 5, 6:    ready_left = $urandom_range(1, 120);
            default:    ready_left = $urandom_range(50, 400);
          endcase
        end
        ready_left--;
        case (ready_style)
          0, 1, 2, 3: seg_tready <= 1'($urandom_range(0, 1));
          4, 5, 6:    seg_tready <= 1'b1;
          default:    seg_tready <= 1'b0;
        endcase
      end
    endcase
  end

  // ==========================================================================
  // Reset and port-closure checks
  // ==========================================================================
  bit release_edge_pending  = 1'b0;
  bit ports_closed_expected = 1'b0;

  always @(posedge rst_n) release_edge_pending = 1'b1;

  always @(posedge clk) release_edge_pending <= 1'b0;

  always @(negedge clk) begin
    if (core_reset_acted && (rst_n !== 1'b1 || release_edge_pending)) begin
      if (clu_ready !== 4'b0000) fail($sformatf("clu_ready %04b during core reset", clu_ready));
      if (seg_tvalid !== 1'b0) fail("seg_tvalid high during core reset");
    end
    if (ports_closed_expected && rst_n === 1'b1 && clu_ready !== 4'b0000)
      fail($sformatf("clu_ready %04b while the ports should be closed", clu_ready));
  end

  always @(negedge rst_n) begin
    if (core_reset_acted) begin
      #0.05;
      if (clu_ready !== 4'b0000) fail($sformatf("clu_ready %04b after core reset assertion", clu_ready));
      if (seg_tvalid !== 1'b0) fail("seg_tvalid high after core reset assertion");
    end
  end

  // ==========================================================================
  // Output edges
  // ==========================================================================
  // Every core and APB output is launched by a rising edge of its own clock,
  // so outside a reset it may change only at that edge.
  realtime clk_rise_time  = 0;
  realtime pclk_rise_time = 0;

  always @(posedge clk)  clk_rise_time  = $realtime;
  always @(posedge pclk) pclk_rise_time = $realtime;

  always @(clu_ready or seg_tvalid or seg_tdata or seg_tlast) begin
    if (core_reset_acted && rst_n === 1'b1 && $realtime != clk_rise_time)
      fail("a core output changed away from a rising clk edge");
  end

  always @(pready or pslverr or prdata) begin
    if (apb_reset_acted && presetn === 1'b1 && $realtime != pclk_rise_time)
      fail("an APB output changed away from a rising pclk edge");
  end

  // The bridge is idle from the assertion of presetn on.
  always @(negedge presetn) begin
    if (apb_reset_acted) begin
      #0.05;
      if (pready !== 1'b0 || pslverr !== 1'b0) fail("APB response after APB reset assertion");
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_acted && presetn !== 1'b1 && (pready !== 1'b0 || pslverr !== 1'b0))
      fail("APB response during APB reset");
  end

  // ==========================================================================
  // Phases and completion
  // ==========================================================================
  function automatic bit phase_done();
    for (int s = 0; s < SECTORS; s++) begin
      if (!src_idle[s]) return 1'b0;
      if (!is_list_mark(exp_seg[s * SEG_DEPTH + exp_ptr[s]])) return 1'b0;
    end
    return is_list_mark(exp_end[end_ptr]);
  endfunction

  task automatic wait_phase_done();
    while (!phase_done()) @(posedge clk);
    repeat (40) @(posedge clk);
    if (seg_tvalid !== 1'b0) fail({"record after the expected ones: ", record_text(seg_tdata)});
  endtask

  // Moves every pointer to the start of the given phase; called in core reset.
  task automatic enter_phase(int phase);
    for (int s = 0; s < SECTORS; s++) begin
      while (!(stim[s * STIM_DEPTH + src_ptr[s]][63:60] == KIND_PHASE &&
               int'(stim[s * STIM_DEPTH + src_ptr[s]][15:0]) == phase)) begin
        if (stim[s * STIM_DEPTH + src_ptr[s]][63:60] == KIND_END)
          fail($sformatf("stimulus of sector %0d has no phase %0d", s, phase));
        src_ptr[s]++;
      end
      src_ptr[s]++;
      src_idle[s] = 1'b0;
      src_gap[s]  = 0;
      while (!(exp_seg[s * SEG_DEPTH + exp_ptr[s]][63:56] == LIST_PHASE &&
               int'(exp_seg[s * SEG_DEPTH + exp_ptr[s]][7:0]) == phase)) begin
        if (exp_seg[s * SEG_DEPTH + exp_ptr[s]] === LIST_END)
          fail($sformatf("records of sector %0d have no phase %0d", s, phase));
        exp_ptr[s]++;
      end
      exp_ptr[s]++;
      row_open[s] = 1'b0;
    end
    while (!(exp_end[end_ptr][63:56] == LIST_PHASE && int'(exp_end[end_ptr][7:0]) == phase)) begin
      if (exp_end[end_ptr] === LIST_END) fail($sformatf("end records have no phase %0d", phase));
      end_ptr++;
    end
    end_ptr++;
    foreach (mark_valid[i]) mark_valid[i] = 1'b0;
  endtask

  task automatic wait_barrier(int s, int id);
    while (src_at[s] != id) @(posedge clk);
  endtask

  task automatic release_barrier(int s, int id);
    src_release[s] = id;
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_record(int limit);
    int waited;
    waited = 0;
    while (seg_tvalid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail("no record offered on the segment stream");
    end
  endtask

  // Asserts rst_n between clock edges and, if asked, moves the sources to a phase.
  task automatic core_reset(int phase, int low_cycles);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    if (phase >= 0) enter_phase(phase);
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  logic [31:0] apb_rdata = '0;
  bit          apb_err   = 1'b0;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata);
    int waited;
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= wdata;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 400) fail($sformatf("APB access to %03h never completed", addr));
    end while (pready !== 1'b1);
    apb_rdata = prdata;
    apb_err   = pslverr;
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_read(logic [11:0] addr);
    apb_access(1'b0, addr, '0);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    apb_access(1'b1, addr, data);
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    apb_read(addr);
    if (apb_err !== 1'b0) fail($sformatf("read of %s (%03h) ended with pslverr", what, addr));
    if (apb_rdata !== value)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, apb_rdata, value));
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] value, string what);
    apb_write(addr, value);
    if (apb_err !== 1'b0) fail($sformatf("write of %s (%03h) ended with pslverr", what, addr));
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, string what);
    apb_access(write, addr, 32'hA5C3_3C5A);
    if (apb_err !== 1'b1)
      fail($sformatf("%s of %s (%03h) did not end with pslverr", write ? "write" : "read", what, addr));
  endtask

  // Reads every register that the generator listed under this checkpoint.
  task automatic check_registers(logic [7:0] tag);
    int checked;
    checked = 0;
    for (int i = 0; i < REG_DEPTH; i++) begin
      if (reg_list[i] === LIST_END) break;
      if (reg_list[i][63:56] == tag) begin
        expect_read(reg_list[i][43:32], reg_list[i][31:0], $sformatf("register %03h", reg_list[i][43:32]));
        checked++;
      end
    end
    if (checked == 0) fail($sformatf("case data has no register checks under tag %0d", tag));
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================
  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PA_DR, EX2_DR, UP_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PA_IR, EX2_IR, UP_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR:     return mode ? TLR    : RTI;
      RTI:     return mode ? SEL_DR : RTI;
      SEL_DR:  return mode ? SEL_IR : CAP_DR;
      CAP_DR:  return mode ? EX1_DR : SH_DR;
      SH_DR:   return mode ? EX1_DR : SH_DR;
      EX1_DR:  return mode ? UP_DR  : PA_DR;
      PA_DR:   return mode ? EX2_DR : PA_DR;
      EX2_DR:  return mode ? UP_DR  : SH_DR;
      UP_DR:   return mode ? SEL_DR : RTI;
      SEL_IR:  return mode ? TLR    : CAP_IR;
      CAP_IR:  return mode ? EX1_IR : SH_IR;
      SH_IR:   return mode ? EX1_IR : SH_IR;
      EX1_IR:  return mode ? UP_IR  : PA_IR;
      PA_IR:   return mode ? EX2_IR : PA_IR;
      EX2_IR:  return mode ? UP_IR  : SH_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  // tdo is checked against the state in which it was last updated
  tap_state_t tap_state         = TLR;
  tap_state_t tap_state_at_fall = TLR;
  realtime    tck_fall_time     = 0;
  bit         tap_checks        = 1'b0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state = TLR;
    end else begin
      if (tap_checks && tap_reset_acted && tap_state_at_fall != SH_DR && tap_state_at_fall != SH_IR &&
          tdo !== 1'b0)
        fail($sformatf("tdo is %b outside the shift states", tdo));
      tap_state = tap_next(tap_state, tms);
    end
  end

  always @(negedge tck) begin
    tap_state_at_fall = tap_state;
    tck_fall_time     = $realtime;
  end

  always @(tdo) begin
    if (tap_checks && tap_reset_acted && trst_n === 1'b1 && $realtime != tck_fall_time)
      fail("tdo changed away from a falling tck edge");
  end

  // one tck cycle: drive after the falling edge, sample at the rising edge
  task automatic tap_cycle(logic mode, logic data_in, output logic data_out);
    @(negedge tck);
    tms <= mode;
    tdi <= data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_to_reset();
    logic unused;
    repeat (5) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift to Update and back to Run-Test/Idle. A
  // nonzero pause leaves Shift after that many bits for a visit to Pause.
  task automatic tap_shift(bit ir, int length, logic [63:0] data_in, output logic [63:0] data_out,
                           input int pause = 0);
    logic bit_out;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, bit_out);
    if (ir) tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1 || i == pause - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause - 1 && i != length - 1) begin
        tap_cycle(1'b0, 1'b0, bit_out);
        tap_cycle(1'b0, 1'b0, bit_out);
        tap_cycle(1'b1, 1'b0, bit_out);
        tap_cycle(1'b0, 1'b0, bit_out);
      end
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %04b", captured[3:0]));
  endtask

  task automatic tap_check_idcode();
    logic [63:0] value;
    tap_shift(1'b0, 32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads %08h", value[31:0]));
  endtask

  // Test-Logic-Reset selects IDCODE, so one cycle to Run-Test/Idle suffices.
  task automatic tap_check_idcode_after_reset();
    logic unused;
    tap_cycle(1'b0, 1'b0, unused);
    tap_check_idcode();
  endtask

  logic [18:0] bist_status = '0;

  task automatic tap_read_bist_status();
    logic [63:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_shift(1'b0, 19, 64'h0, value);
    bist_status = value[18:0];
  endtask

  task automatic tap_start_bist();
    logic [63:0] unused;
    tap_instruction(IR_BIST_CTRL);
    tap_shift(1'b0, 1, 64'h1, unused);
  endtask

  // Polls the BIST status over the TAP until done.
  task automatic wait_bist_done(int limit_us);
    realtime start;
    start = $realtime;
    do begin
      tap_read_bist_status();
      if ($realtime - start > limit_us * 1000.0) fail("BIST did not finish");
    end while (bist_status[17] !== 1'b1);
  endtask

  task automatic check_bist_passed();
    if (bist_status !== {1'b0, 1'b1, 1'b1, 16'h0000})
      fail($sformatf("BIST status %05h over the TAP, expected done and pass", bist_status));
    apb_read(REG_STATUS);
    if (apb_err !== 1'b0 || apb_rdata[11:8] !== 4'b1110)
      fail($sformatf("STATUS reads %08h (pslverr %b) after the BIST", apb_rdata, apb_err));
    expect_read(REG_BIST_FAIL, 32'h0, "BIST_FAIL");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic start_resets();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #97.3;
    trst_n = 1'b1;
    #13.1;
    presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    tap_checks = 1'b1;
    tap_to_reset();
  endtask

  task automatic finish_counters(logic [7:0] tag);
    repeat (30) @(posedge clk);
    check_registers(tag);
  endtask

  task automatic run_workload();
    real pct;
    real worst;
    ready_mode = 1;
    wait_phase_done();
    finish_counters(1);
    worst = 1.0e9;
    for (int s = 0; s < SECTORS; s++) begin
      if (form_sum[s] != longint'(case_value(TAG_FORMULA, 16'(s))))
        fail($sformatf("sector %0d: formula sum %0d at the ports, %0d from the model", s, form_sum[s],
                       case_value(TAG_FORMULA, 16'(s))));
      if (meas_sum[s] == 0) fail($sformatf("sector %0d: no rows measured", s));
      pct = 100.0 * real'(form_sum[s]) / real'(meas_sum[s]);
      $display("sector %0d: %0d cycles measured, %0d by the formula (%0.2f%%)", s, meas_sum[s],
               form_sum[s], pct);
      if (pct < worst) worst = pct;
    end
    $display("FIGURE throughput_pct %0.2f", worst);
    $display("FIGURE flush_cycles %0d", flush_max);
    $display("FIGURE workload_start_ns %0.1f", traffic_start);
    $display("FIGURE workload_end_ns %0.1f", traffic_end);
    if (worst < 100.0) fail($sformatf("throughput %0.2f%% is below the formula", worst));
  endtask

  task automatic run_backpressure();
    ready_mode = 2;
    wait_phase_done();
    ready_mode = 1;
    finish_counters(1);
  endtask

  // Windows whose timed rows have a bound from the model: the formula and
  // one cycle for each cluster that extends a hit two rows back.
  task automatic check_row_bounds();
    int checked;
    checked = 0;
    for (int i = 0; i < REG_DEPTH; i++) begin
      int s;
      int w;
      if (reg_list[i] === LIST_END) break;
      if (reg_list[i][63:56] != TAG_BOUND) continue;
      s = int'(reg_list[i][47:40]);
      w = int'(reg_list[i][39:32]);
      $display("sector %0d window %0d: %0d cycles measured, at most %0d allowed", s, w,
               meas_window[s][w], reg_list[i][31:0]);
      if (meas_window[s][w] == 0) fail($sformatf("sector %0d window %0d: no rows measured", s, w));
      if (meas_window[s][w] > longint'(reg_list[i][31:0]))
        fail($sformatf("sector %0d window %0d: %0d cycles, more than the %0d allowed", s, w,
                       meas_window[s][w], reg_list[i][31:0]));
      checked++;
    end
    if (checked == 0) fail("case data has no row bounds");
  endtask

  task automatic run_dense();
    ready_mode = 1;
    wait_phase_done();
    check_row_bounds();
    finish_counters(1);
  endtask

  // ==========================================================================
  // Straight tracks and full rows after a sparse row
  // ==========================================================================
  // The script writes CFG before the first marker.
  task automatic run_straight();
    ready_mode = 1;
    run_script();
    wait_phase_done();
    finish_counters(1);
  endtask

  // H, the hits stored in the two rows before row
  function automatic int previous_hits(int clusters [128], int row);
    return (clusters[row - 1] > ROW_HITS ? ROW_HITS : clusters[row - 1]) +
           (clusters[row - 2] > ROW_HITS ? ROW_HITS : clusters[row - 2]);
  endfunction

  function automatic int row_formula(int clusters [128], int row);
    int n;
    int h;
    n = clusters[row];
    h = previous_hits(clusters, row);
    return (n > (h + 1) / 2 ? n : (h + 1) / 2) + 6;
  endfunction

  // Rows 41 to last - 1 of a window against the formula, to which no stall
  // term adds here. The ports' register stages can move one row's first
  // acceptance by a cycle or two, so the rows are judged together, from the
  // first acceptance of row 41 to that of the last row. Row 40 is left out,
  // as in the throughput figure. A window with an F5 entry is judged by the
  // refill bound that the model gives instead, from row 41 or from the row
  // that its F6 entry names. Returns the cycles over the limit, and names
  // the limit in basis and the first judged row in first.
  function automatic longint check_refill_window(int s, int index, int window, int clusters [128], int last,
                                                 output string basis, output int first);
    row_times_t  times;
    longint      measured;
    int          allowed;
    logic [15:0] key;
    if (index >= window_times[s].size())
      fail($sformatf("sector %0d: window %0d never closed at the port", s, window));
    times = window_times[s][index];
    for (int row = 41; row <= last; row++)
      if (times[row] < 0) fail($sformatf("sector %0d window %0d: no cluster of row %0d taken", s, window, row));
    key   = 16'((s << 8) | window);
    first = 41;
    if (case_holds(TAG_REFILL, key) && case_holds(TAG_FROM, key)) first = int'(case_value(TAG_FROM, key));
    if (first < 41 || first >= last)
      fail($sformatf("sector %0d window %0d: no row %0d to judge from", s, window, first));

    allowed = 0;
    for (int row = 41; row < last; row++) begin
      $display("sector %0d window %0d row %0d: %0d cycles at the ports, %0d by the formula (N %0d, H %0d)", s,
               window, row, times[row + 1] - times[row], row_formula(clusters, row), clusters[row],
               previous_hits(clusters, row));
      if (row >= first) allowed += row_formula(clusters, row);
    end
    measured = times[last] - times[first];
    if (case_holds(TAG_REFILL, key)) begin
      basis = "the refill bound";
      $display("sector %0d window %0d rows %0d to %0d: %0d cycles at the ports, %0d by the refill bound (formula %0d)",
               s, window, first, last - 1, measured, case_value(TAG_REFILL, key), allowed);
      return measured - longint'(case_value(TAG_REFILL, key));
    end
    basis = "the formula";
    $display("sector %0d window %0d rows 41 to %0d: %0d cycles at the ports, %0d by the formula", s, window,
             last - 1, measured, allowed);
    return measured - longint'(allowed);
  endfunction

  // N and H of each window are counted from the stimulus, and its last row
  // is the end of the run of rows from row 40. Every window is shown before
  // the first one over its limit fails the run.
  task automatic run_refill();
    int    checked;
    string over;
    ready_mode = 1;
    run_script();
    wait_phase_done();
    checked = 0;
    over    = "";
    for (int s = 0; s < SECTORS; s++) begin
      int clusters [128];
      int index;
      index = 0;
      clusters = '{default: 0};
      for (int i = 0; i < STIM_DEPTH; i++) begin
        logic [63:0] entry;
        entry = stim[s * STIM_DEPTH + i];
        if (entry[63:60] == KIND_BARRIER) continue;
        if (entry[63:60] != KIND_WORD) break;
        if (entry[39]) begin
          int last;
          last = 39;
          while (last < 127 && clusters[last + 1] > 0) last++;
          if (index > 0 && last >= 43) begin
            longint excess;
            string  basis;
            int     first;
            excess = check_refill_window(s, index, int'(entry[7:0]), clusters, last, basis, first);
            if (excess > 0 && over == "")
              over = $sformatf("sector %0d window %0d: rows %0d to %0d took %0d cycles over %s",
                               s, int'(entry[7:0]), first, last - 1, excess, basis);
            checked++;
          end
          index++;
          clusters = '{default: 0};
        end else begin
          clusters[entry[38:32]]++;
        end
      end
    end
    if (checked == 0) fail("the set has no window with rows 40 to 43");
    if (over != "") fail(over);
    finish_counters(1);
  endtask

  // Runs the steps that the generator listed for this run, in order.
  task automatic run_script();
    int steps;
    steps = 0;
    for (int i = 0; i < REG_DEPTH; i++) begin
      logic [7:0]  op;
      logic [15:0] first;
      logic [31:0] second;
      if (reg_list[i] === LIST_END) break;
      if (reg_list[i][63:56] != TAG_SCRIPT) continue;
      op     = reg_list[i][55:48];
      first  = reg_list[i][47:32];
      second = reg_list[i][31:0];
      case (op)
        8'd1:    wait_barrier(int'(first), int'(second));
        8'd2:    release_barrier(int'(first), int'(second));
        8'd3:    while (ends_seen < int'(first)) @(posedge clk);
        8'd4:    expect_write(first[11:0], second, $sformatf("register %03h", first[11:0]));
        8'd5:    wait_clk(int'(first));
        8'd6:    ready_mode = int'(first);
        8'd7:    measure_close();
        8'd8:    start_at_close(int'(first), int'(second));
        default: fail($sformatf("bad script step %016h", reg_list[i]));
      endcase
      steps++;
    end
    if (steps == 0) fail("case data has no script");
  endtask

  // ==========================================================================
  // Merger close timing
  // ==========================================================================
  // Edges from the one that raises seg_tready to the one that puts the
  // merger's end record on seg_tdata, when the held stream kept the merger
  // from closing its window
  int close_delay = -1;

  // Waits for n rising edges of clk and a little more, so that values set
  // next are seen at the following edge.
  task automatic after_edges(int n);
    if (n > 0) begin
      repeat (n) @(posedge clk);
      #0.1;
    end
  endtask

  task automatic raise_ready(output longint raised);
    if (ready_mode != 0) fail("the segment stream is not held");
    ready_mode = 1;
    raised = cycle + 1;
  endtask

  task automatic wait_end_shown(int shown);
    int waited;
    waited = 0;
    while (ends_shown == shown) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("no end record after the segment stream was let go");
    end
  endtask

  task automatic measure_close();
    int     shown;
    longint raised;
    shown  = ends_shown;
    after_edges(1);
    raise_ready(raised);
    wait_end_shown(shown);
    close_delay = int'(end_edge - raised);
    $display("the merger closed its window %0d edges after seg_tready rose", close_delay);
    if (close_delay < 1) fail("the merger closed its window before seg_tready rose");
  endtask

  // Lets the stream go as measure_close did and releases barrier ident of
  // sector s, so that the port takes the sector's next word at the edge that
  // puts the end record on seg_tdata. The source offers a word two edges
  // after its release, and the port takes it at the third.
  task automatic start_at_close(int s, int ident);
    int     shown;
    int     taken;
    longint raised;
    longint planned;
    if (close_delay < 0) fail("no close was measured");
    wait_barrier(s, ident);
    shown  = ends_shown;
    taken  = accepted[s];
    after_edges(1);
    if (close_delay >= 2) begin
      raise_ready(raised);
      after_edges(close_delay - 2);
      release_barrier(s, ident);
    end else begin
      release_barrier(s, ident);
      after_edges(2 - close_delay);
      raise_ready(raised);
    end
    planned = raised + longint'(close_delay);
    wait_end_shown(shown);
    if (end_edge != planned)
      fail($sformatf("the end record went onto seg_tdata at edge %0d, not at edge %0d as measured", end_edge,
                     planned));
    if (accepted[s] != taken + 1 || accept_edge[s] != planned)
      fail($sformatf("sector %0d took its word at edge %0d, not at the close (edge %0d)", s, accept_edge[s],
                     planned));
    $display("sector %0d took its word at edge %0d, the merger's close", s, planned);
  endtask

  task automatic run_merge_edge();
    ready_mode = 1;
    run_script();
    wait_phase_done();
    finish_counters(1);
  endtask

  // ==========================================================================
  // BIST status across a core reset
  // ==========================================================================
  // A core reset lands in a BIST run. The capture of BIST_STATUS at rising
  // tck edge capture_edge after rst_n rises must show the flags from before
  // the reset up to the fourth edge and the cleared flags from the eleventh,
  // and may show either in between.
  // With hold_clk, clk stops for the reset and starts again as rst_n rises.
  // A nonzero low_ns gives a short reset instead, with clk running, from
  // just after a rising tck edge to before the falling one. It ends before
  // the TAP has seen status_held fall, so the TAP's request keeps the level
  // that it had at the reset.
  task automatic status_trial(int capture_edge, bit hold_clk, realtime delay, realtime low_ns = 0.0);
    logic [63:0] value;
    logic [18:0] expected;
    logic        unused;
    string       kind;
    tap_start_bist();
    wait_clk(50);
    tap_read_bist_status();
    if (bist_status !== 19'h40000) fail($sformatf("BIST status %05h during the run", bist_status));
    #(delay);
    if (low_ns > 0.0) begin
      @(posedge tck);
      #0.5;
      rst_n = 1'b0;
      #(low_ns);
      rst_n = 1'b1;
      kind  = $sformatf("of %0.2f ns, clk running", low_ns);
    end else begin
      @(posedge clk);
      #(period_ns * 0.37);
      clk_hold = hold_clk;
      rst_n    = 1'b0;
      repeat (5) @(posedge tck);
      #2.0;
      rst_n    = 1'b1;
      clk_hold = 1'b0;
      kind     = hold_clk ? "with clk held" : "with clk running";
    end
    repeat (capture_edge - 3) tap_cycle(1'b0, 1'b0, unused);
    tap_shift(1'b0, 19, 64'h0, value);
    expected = capture_edge <= 4 ? 19'h40000 : 19'h00000;
    if (capture_edge > 4 && capture_edge < 11 && value[18:0] === 19'h40000)
      expected = 19'h40000;
    if (value[18:0] !== expected)
      fail($sformatf("BIST status %05h at tck edge %0d after a core reset %0s, expected %05h", value[18:0],
                     capture_edge, kind, expected));
    wait_clk(20);
  endtask

  task automatic run_status_reset();
    ready_mode = 1;
    wait_phase_done();
    status_trial(4, 1'b0, 0.0);
    status_trial(4, 1'b1, 0.0);
    status_trial(11, 1'b0, 0.0);
    for (int step = 0; step < 6; step++) status_trial(11, 1'b1, 53.9 * step);

    // short resets over one handshake period, at the earliest capture
    for (int step = 0; step < 6; step++) status_trial(3, 1'b0, 53.9 * step, period_ns * (2.1 + 0.1 * step));
    core_reset(1, 4);
    wait_phase_done();
    finish_counters(3);
  endtask

  task automatic run_enable();
    ready_mode = 2;
    run_script();
    wait_phase_done();
    ready_mode = 1;
    finish_counters(1);
  endtask

  task automatic run_reset_core();
    int after;
    ready_mode = 1;
    after = int'(case_value(TAG_PARAM, 0));
    while (accepted[0] < after) @(posedge clk);
    ready_mode = 0;
    wait_record(2000);
    wait_clk(10);
    fork
      core_reset(1, 5);
      begin
        @(posedge rst_n);
        ready_mode = 1;
        // the first APB access either waits out the reset or ends with pslverr
        apb_read(REG_ID);
        if (apb_err !== 1'b1 && apb_rdata !== ID_VALUE)
          fail($sformatf("ID reads %08h just after the core reset", apb_rdata));
      end
    join
    wait_phase_done();
    finish_counters(1);
  endtask

  // presetn lands in every cycle of a CFG write in turn; the register must
  // then hold the old or the new value.
  task automatic run_reset_apb();
    logic [31:0] values [2];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first_read;
    int          latency;
    int          landed;
    realtime     start;
    ready_mode = 2;
    values[0] = case_value(TAG_PARAM, 0);
    values[1] = case_value(TAG_PARAM, 1);
    expect_write(REG_CFG, values[1], "CFG");
    start = $realtime;
    expect_write(REG_CFG, values[0], "CFG");
    latency = int'(($realtime - start) / 20.0);
    $display("a CFG write takes %0d pclk cycles", latency);
    old_value = values[0];
    landed = 0;
    for (int trial = 0; trial < 2 * (latency + 2); trial++) begin
      int offset;
      bit completed;
      offset = trial / 2;
      new_value = old_value == values[0] ? values[1] : values[0];
      completed = 1'b0;
      fork
        begin
          apb_write(REG_CFG, new_value);
          completed = 1'b1;
        end
        begin
          @(posedge pclk);
          #(trial % 2 == 0 ? 6.9 : 17.3);
          repeat (offset) @(posedge pclk);
          presetn = 1'b0;
        end
      join_any
      disable fork;
      psel    <= 1'b0;
      penable <= 1'b0;
      #33.3;
      presetn = 1'b1;
      apb_read(REG_CFG);
      if (apb_err !== 1'b0) fail("CFG read after an APB reset ended with pslverr");
      if (apb_rdata !== new_value && (completed || apb_rdata !== old_value))
        fail($sformatf("CFG holds %08h after an APB reset during a write of %08h over %08h",
                       apb_rdata, new_value, old_value));
      if (apb_rdata === new_value) landed++;
      first_read = apb_rdata;
      repeat (20) @(posedge pclk);
      expect_read(REG_CFG, first_read, "CFG");
      old_value = first_read;
    end
    $display("%0d of %0d interrupted writes landed", landed, 2 * (latency + 2));
    if (landed == 0 || landed == 2 * (latency + 2)) fail("the APB resets never fell on both sides of a write");
    if (old_value != values[0]) expect_write(REG_CFG, values[0], "CFG");
    expect_read(REG_CTRL, CTRL_RESET, "CTRL");
    wait_phase_done();
    ready_mode = 1;
    finish_counters(1);
  endtask

  task automatic run_reset_tap();
    logic [63:0] value;
    ready_mode = 1;

    // TAP reset in the middle of an IDCODE shift
    tap_check_idcode();
    tap_instruction(IR_IDCODE);
    begin
      logic bit_out;
      tap_cycle(1'b1, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      repeat (11) tap_cycle(1'b0, 1'b1, bit_out);
    end
    @(posedge tck);
    #4.1;
    trst_n = 1'b0;
    #61.7;
    trst_n = 1'b1;
    tap_check_idcode_after_reset();

    // scans through Pause-IR and Pause-DR
    begin
      logic [63:0] captured;
      tap_shift(1'b1, 4, 64'(IR_IDCODE), captured, 2);
      if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %04b", captured[3:0]));
      tap_shift(1'b0, 32, 64'h0, captured, 13);
      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads %08h through Pause-DR", captured[31:0]));
    end

    // bypass, for its own code and for an unused one
    value = '0;
    tap_instruction(IR_BYPASS);
    tap_shift(1'b0, 9, 64'h16D, value);
    if (value[8:0] !== 9'h0DA) fail($sformatf("BYPASS shifts out %03h", value[8:0]));
    tap_instruction(4'b0110);
    tap_shift(1'b0, 9, 64'h0B3, value);
    if (value[8:0] !== 9'h166) fail($sformatf("unused instruction shifts out %03h", value[8:0]));
    tap_read_bist_status();
    if (bist_status !== 19'h0) fail($sformatf("BIST status %05h before any run", bist_status));
    wait_phase_done();

    // TAP reset during a BIST run, with IDCODE read in the first cycle after it
    tap_start_bist();
    wait_clk(1500);
    tap_read_bist_status();
    if (bist_status[18] !== 1'b1) fail($sformatf("BIST status %05h during the run", bist_status));
    @(posedge tck);
    #2.3;
    trst_n = 1'b0;
    #83.9;
    trst_n = 1'b1;
    tap_check_idcode_after_reset();
    wait_bist_done(400);
    check_bist_passed();
    core_reset(1, 4);
    wait_phase_done();
    finish_counters(1);
  endtask

  task automatic run_bist();
    ready_mode = 1;

    // start in mid-traffic with records waiting
    while (accepted[0] < int'(case_value(TAG_PARAM, 0))) @(posedge clk);
    ready_mode = 0;
    wait_record(2000);
    tap_start_bist();
    wait_clk(20);
    ports_closed_expected = 1'b1;
    wait_clk(200);
    ready_mode = 2;
    wait_bist_done(400);
    check_bist_passed();
    wait_clk(300);
    ready_mode = 1;
    core_reset(1, 4);
    ports_closed_expected = 1'b0;
    wait_phase_done();

    // core reset in the march: the run stops and its result clears
    tap_start_bist();
    wait_clk(1200);
    tap_read_bist_status();
    if (bist_status[18] !== 1'b1) fail($sformatf("BIST status %05h during the run", bist_status));
    core_reset(2, 4);
    wait_clk(20);
    apb_read(REG_STATUS);
    if (apb_err !== 1'b0 || apb_rdata[11:8] !== 4'b0000)
      fail($sformatf("STATUS reads %08h after a core reset in the BIST", apb_rdata));
    tap_read_bist_status();
    if (bist_status[18:16] !== 3'b000) fail($sformatf("BIST status %05h after a core reset", bist_status));
    wait_phase_done();

    // TAP reset in the march: the run goes on
    tap_start_bist();
    wait_clk(1200);
    @(posedge tck);
    #5.9;
    trst_n = 1'b0;
    #47.1;
    trst_n = 1'b1;
    tap_to_reset();
    tap_check_idcode();
    wait_bist_done(400);
    check_bist_passed();
    core_reset(3, 4);
    wait_phase_done();
    finish_counters(3);
  endtask

  // ==========================================================================
  // BIST request with tck stopped in Update-DR
  // ==========================================================================
  // IEEE 1149.1 updates a data register at the falling edge of tck in
  // Update-DR, and tck may stop low after it. The request then crosses a
  // two-stage synchronizer into the core in at most three rising clk edges,
  // and the controller starts at the next one with busy set. A STATUS read
  // that begins after those four edges must show busy, or done.
  localparam int REQUEST_EDGES = 4;

  task automatic run_tap_update();
    logic   unused;
    longint fell;
    longint started;
    tap_to_reset();
    tap_instruction(IR_BIST_CTRL);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b1, unused);
    tap_cycle(1'b1, 1'b0, unused);
    @(negedge tck);
    tck_hold = 1'b1;
    tms <= 1'b0;
    fell = cycle;
    if (tap_state != UP_DR) fail($sformatf("tck stopped in %s, not in Update-DR", tap_state.name()));

    // STATUS polled with tck held low
    do begin
      started = cycle;
      apb_read(REG_STATUS);
      if (apb_err !== 1'b0) fail("STATUS read ended with pslverr");
    end while (apb_rdata[9:8] === 2'b00 && started - fell < REQUEST_EDGES);
    if (apb_rdata[8] !== 1'b1 && apb_rdata[9] !== 1'b1)
      fail($sformatf("STATUS reads %08h in a read begun %0d clk edges after the falling tck edge in Update-DR",
                     apb_rdata, started - fell));
    $display("STATUS showed the BIST %0d clk edges after the falling tck edge in Update-DR, tck held low",
             cycle - fell);

    // the run ends with tck running again
    tck_hold = 1'b0;
    wait_bist_done(400);
    check_bist_passed();
    core_reset(-1, 4);
    wait_clk(20);
    apb_read(REG_STATUS);
    if (apb_err !== 1'b0 || apb_rdata[11:8] !== 4'b0000)
      fail($sformatf("STATUS reads %08h (pslverr %b) after the core reset that follows the run", apb_rdata,
                     apb_err));
  endtask

  // ==========================================================================
  // BIST status handshake across short core resets
  // ==========================================================================
  // Core resets of two to four clk cycles land at drawn phases against tck,
  // each after a BIST request, so that the flags change on both sides of the
  // handshake. The draws follow a fixed seed. With the inner checks built
  // in, the TAP's copy may only take a value that the core's snapshot has
  // held for one tck period (tsf_copy_check). A last run is left to finish,
  // and the TAP and APB must then read the same result.
  localparam int HANDSHAKE_RESETS = 200;

  int unsigned draw_state   = 32'h2F6B_19C3;
  bit          copy_checks  = 1'b0;
  bit          copy_probe   = 1'b0;
  int          copy_changes = 0;

  // xorshift draw from low to high
  function automatic int draw(int low, int high);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return low + int'(draw_state % 32'(high - low + 1));
  endfunction

  task automatic run_status_handshake();
    logic [63:0] unused;
    tap_instruction(IR_BIST_CTRL);
    copy_checks = 1'b1;
    for (int trial = 0; trial < HANDSHAKE_RESETS; trial++) begin
      tap_shift(1'b0, 1, 64'h1, unused);
      #(1.0 * draw(0, 400));
      @(posedge tck);
      #(0.1 * draw(0, 499));
      rst_n = 1'b0;
      #(0.1 * draw(150, 270));
      rst_n = 1'b1;
      #(1.0 * draw(100, 400));
    end

    // a last run to its end
    tap_start_bist();
    wait_bist_done(400);
    apb_read(REG_STATUS);
    if (apb_err !== 1'b0) fail("STATUS read after the last run ended with pslverr");
    if ({apb_rdata[8], apb_rdata[9], apb_rdata[10]} !== bist_status[18:16])
      fail($sformatf("BIST_STATUS reads %05h over the TAP, STATUS %08h over APB", bist_status, apb_rdata));
    expect_read(REG_BIST_FAIL, 32'(bist_status[15:0]), "BIST_FAIL beside BIST_STATUS");
    check_bist_passed();
    copy_checks = 1'b0;
`ifdef TSF_INNER_CHECKS
    // A design flattened into one module leaves the probes unbound. Only a
    // run that asks for them with +handshake_probes then fails.
    if (!copy_probe && !$test$plusargs("handshake_probes")) begin
      $display("the handshake probes are not bound in this design, so only the port checks ran");
    end else if (copy_changes < HANDSHAKE_RESETS)
      fail($sformatf("the TAP's copy took only %0d new values in %0d core resets", copy_changes,
                     HANDSHAKE_RESETS));
    else
      $display("the TAP's copy took %0d new values, each after a still snapshot", copy_changes);
`endif
    core_reset(-1, 4);
  endtask

  task automatic run_apb();
    logic [11:0] ro_regs [$];
    logic [11:0] unmapped [$];
    int          ends_before;
    ready_mode = 1;

    // reset values and read-only registers
    check_registers(0);
    ro_regs = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_WINDOWS, REG_LATE};
    for (int s = 0; s < SECTORS; s++) begin
      ro_regs.push_back(REG_STORED + 12'(4 * s));
      ro_regs.push_back(REG_DROPPED + 12'(4 * s));
      ro_regs.push_back(REG_DISCARDED + 12'(4 * s));
      ro_regs.push_back(REG_SEGMENTS + 12'(4 * s));
    end
    foreach (ro_regs[i]) expect_error(1'b1, ro_regs[i], "read-only register");
    unmapped = '{12'h018, 12'h01C, 12'h068, 12'h06C, 12'h070, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], "unmapped offset");
      expect_error(1'b1, unmapped[i], "unmapped offset");
    end
    check_registers(0);

    // read-write registers, restored before any marker
    expect_write(REG_CTRL, 32'h5, "CTRL");
    expect_read(REG_CTRL, 32'h5, "CTRL");
    expect_write(REG_CTRL, 32'hA, "CTRL");
    expect_read(REG_CTRL, 32'hA, "CTRL");
    expect_write(REG_CTRL, CTRL_RESET, "CTRL");
    expect_write(REG_CFG, 32'h007F_7F0F, "CFG");
    expect_read(REG_CFG, 32'h007F_7F0F, "CFG");
    expect_write(REG_CFG, 32'h0001_0201, "CFG");
    expect_read(REG_CFG, 32'h0001_0201, "CFG");
    expect_write(REG_CFG, CFG_RESET, "CFG");
    expect_read(REG_KILL, 32'h0, "KILL");
    check_registers(0);
    for (int s = 0; s < SECTORS; s++) release_barrier(s, 1);

    // configuration change in mid-window, after the previous window closed
    for (int s = 0; s < SECTORS; s++) wait_barrier(s, 2);
    while (ends_seen < 1) @(posedge clk);
    expect_write(REG_CFG, case_value(TAG_PARAM, 0), "CFG");
    for (int s = 0; s < SECTORS; s++) release_barrier(s, 2);
    wait_phase_done();
    finish_counters(1);

    // accesses during a core reset, and one caught waiting by it
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    enter_phase(1);
    expect_error(1'b0, REG_CTRL, "CTRL in core reset");
    expect_error(1'b1, REG_CFG, "CFG in core reset");
    expect_error(1'b0, REG_STORED, "STORED0 in core reset");
    #(period_ns * 3.3);
    rst_n = 1'b1;
    wait_clk(20);
    check_registers(2);
    fork
      begin
        apb_write(REG_CTRL, 32'h3);
        if (apb_err !== 1'b1) fail("write caught by a core reset did not end with pslverr");
      end
      begin
        @(posedge pclk);
        #1.7;
        rst_n = 1'b0;
        #(period_ns * 4.6);
        rst_n = 1'b1;
      end
    join
    wait_clk(20);
    check_registers(2);

    // Sector 0 joins first, and the others then join with earlier or later
    // windows. Sector 0 holds its first window open until sector 2 has
    // passed the marker with which it joins, and sectors 3 and 1 wait until
    // the windows before theirs closed.
    release_barrier(0, 3);
    wait_barrier(0, 4);
    wait_clk(50);
    for (int s = 1; s < SECTORS; s++) release_barrier(s, 3);
    wait_barrier(2, 7);
    wait_clk(50);
    release_barrier(0, 4);
    release_barrier(2, 7);
    ends_before = ends_seen;
    wait_barrier(3, 5);
    wait_barrier(1, 6);
    while (ends_seen < ends_before + 1) @(posedge clk);
    release_barrier(3, 5);
    while (ends_seen < ends_before + 2) @(posedge clk);
    release_barrier(1, 6);
    wait_phase_done();
    finish_counters(3);
  endtask

  // ==========================================================================
  // Case sets in turn
  // ==========================================================================
  int      records_checked = 0;
  int      ends_checked    = 0;
  realtime watchdog_at     = 0;

  // kept by the slices' end-record checks, when they are bound
  bit      end_count_probe = 1'b0;
  int      slice_ends      = 0;

  // Leaves the bench as at time 0, but for the reset flags and the clocks.
  // Called with every reset asserted.
  task automatic clear_bench_state();
    records_checked += segments_seen;
    ends_checked    += ends_seen;
    src_ptr       = '{default: 0};
    src_gap       = '{default: 0};
    src_at        = '{default: 0};
    src_release   = '{default: 0};
    src_idle      = '{default: 1'b0};
    accepted      = '{default: 0};
    accept_edge   = '{default: 0};
    exp_ptr       = '{default: 0};
    end_ptr       = 0;
    segments_seen = 0;
    ends_seen     = 0;
    ends_shown    = 0;
    end_edge      = 0;
    row_count     = '{default: '{default: 0}};
    row_open      = '{default: 1'b0};
    row_first     = '{default: 1'b0};
    cur_row       = '{default: 0};
    last_pad      = '{default: 0};
    row_start     = '{default: 0};
    meas_sum      = '{default: 0};
    form_sum      = '{default: 0};
    meas_window   = '{default: '{default: 0}};
    port_window   = '{default: 0};
    mark_cycle    = '{default: 0};
    mark_valid    = '{default: 1'b0};
    flush_max     = 0;
    traffic_start = 0;
    traffic_end   = 0;
    row_times     = '{default: '{default: -1}};
    foreach (window_times[s]) window_times[s].delete();
    ready_mode    = 0;
    close_delay   = -1;
    bist_status   = '0;
    clk_hold      = 1'b0;
    tck_hold      = 1'b0;
    copy_checks   = 1'b0;
    copy_changes  = 0;
    ports_closed_expected = 1'b0;
  endtask

  // A later set starts from all three resets, as the first does at time 0.
  task automatic begin_set(string name, bit first);
    if (!first) begin
      @(posedge clk);
      #(period_ns * 0.37);
      rst_n   = 1'b0;
      presetn = 1'b0;
      trst_n  = 1'b0;
      @(posedge clk);
      clear_bench_state();
    end
    case_set = name;
    load_cases();
    watchdog_at = $realtime + real'(case_value(TAG_WATCHDOG, 0)) * 1000.0;
    $display("case set %s", case_set);
    start_resets();
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_at) fail("watchdog expired");
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    string sets [$];
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("run %s, clk period %0.3f ns", test, period_ns);

    // runs of more than one set
    case (test)
      "bist":       sets = '{"bist", "status_reset"};
      "straight":   sets = '{"straight", "refill", "one_previous"};
      "tap_update": sets = '{"tap_update", "status_handshake"};
      default:      sets = '{test};
    endcase

    // Revision 2's testbench patch takes the lines of the list above as its
    // context, so the straight group's last set is added here.
    if (test == "straight") sets.push_back("uneven");

    foreach (sets[i]) begin
      begin_set(sets[i], i == 0);
      case (case_set)
        "workload":         run_workload();
        "backpressure":     run_backpressure();
        "dense":            run_dense();
        "enable":           run_enable();
        "reset_core":       run_reset_core();
        "reset_apb":        run_reset_apb();
        "reset_tap":        run_reset_tap();
        "bist":             run_bist();
        "apb":              run_apb();
        "merge_edge":       run_merge_edge();
        "status_reset":     run_status_reset();
        "straight":         run_straight();
        "refill":           run_refill();
        "uneven":           run_refill();
        "one_previous":     run_refill();
        "tap_update":       run_tap_update();
        "status_handshake": run_status_handshake();
        default:            fail({"unknown case set ", case_set});
      endcase
    end

`ifdef TSF_INNER_CHECKS
    // A top flattened into one module has no slice for the end-record check.
    if (!end_count_probe)
      $display("the slice end-record check is not bound in this design");
    else if (slice_ends == 0 && ends_checked + ends_seen > 0)
      fail("the merger sent end records, but no slice end record was checked");
    else
      $display("%0d slice end records checked against the segment records sent before them", slice_ends);
`endif

    if (!failed) begin
      $display("%0d segment records and %0d end records checked", records_checked + segments_seen,
               ends_checked + ends_seen);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

`ifdef TSF_INNER_CHECKS

// ============================================================================
// Checks at the SRAM macro, counter-gate and slice pins and of the BIST
// status copy
// ============================================================================
// Bound to the macro and clock-gate cell types, whose instances keep their
// names in a flattened netlist too, and to the slice, the BIST controller
// and the TAP where they stay modules. Sign-off lets the design's own bench
// reach nothing inside the design, so these build only with
// TSF_INNER_CHECKS. Pins are sampled at falling edges, because the simulator
// may already show a rising edge's new values to a process that it wakes.

package tsf_inner;

  // number that follows part in text, or -1
  function automatic int number_after(string text, string part);
    for (int at = 0; at + part.len() < text.len(); at++) begin
      if (text.substr(at, at + part.len() - 1) == part) begin
        int value;
        int digit;
        value = -1;
        for (digit = at + part.len(); digit < text.len() && text[digit] >= "0" && text[digit] <= "9"; digit++)
          value = (value < 0 ? 0 : 10 * value) + int'(text[digit] - "0");
        return value;
      end
    end
    return -1;
  endfunction

  // SRAM words and address bits
  localparam int ADDRESS_BITS = 8;
  localparam int WORDS        = 1 << ADDRESS_BITS;

  // March C- operation as {write, data, address}
  localparam int MARCH_LENGTH = 10 * WORDS;

  function automatic logic [ADDRESS_BITS+1:0] march_operation(int index);
    int                      element;
    int                      remainder;
    logic [ADDRESS_BITS-1:0] position;
    logic                    write;
    if (index < WORDS) return {1'b1, 1'b0, ADDRESS_BITS'(index)};
    if (index >= 9 * WORDS) return {1'b0, 1'b0, ADDRESS_BITS'(index - 9 * WORDS)};
    element   = 1 + (index - WORDS) / (2 * WORDS);
    remainder = (index - WORDS) % (2 * WORDS);
    position  = ADDRESS_BITS'(remainder / 2);
    write     = 1'(remainder % 2);
    return {write,
            write ? 1'(element == 1 || element == 3) : 1'(element == 2 || element == 4),
            element >= 3 ? ADDRESS_BITS'(WORDS - 1) - position : position};
  endfunction

  // Refill reads at port B of the buckets, by slice, row slot and rank. A
  // row holds up to WORDS / 2 hits, and 256 ranks cover every SRAM size.
  localparam int RANKS = 256;

  longint read_cycle    [4][4][RANKS];
  int     read_pad      [4][4][RANKS];
  longint restart_cycle [4][4];

  function automatic void note_read(int slice, int slot, int rank, longint cycle);
    if (rank == 0) restart_cycle[slice][slot] = cycle;
    read_cycle[slice][slot][rank] = cycle;
    read_pad[slice][slot][rank]   = -1;
  endfunction

  // last two changes of the BIST controller's status snapshot
  realtime snapshot_changed [2] = '{0.0, 0.0};

endpackage

// ----------------------------------------------------------------------------
// Core reset watch
// ----------------------------------------------------------------------------
// Steady from the third falling edge after a core reset, when every reset
// synchronizer of the core has let go.
module tsf_reset_watch (
  input  logic clk,
  output logic steady
);

  int resets      = 0;
  int resets_seen = 0;
  int edges       = 0;

  always @(negedge tsf_tb.rst_n) resets++;

  always @(negedge clk) begin
    resets_seen <= resets;
    if (resets != resets_seen || tsf_tb.rst_n !== 1'b1) edges <= 0;
    else if (edges < 3) edges <= edges + 1;
  end

  assign steady = edges == 3 && resets == resets_seen && tsf_tb.rst_n === 1'b1;

endmodule

// ----------------------------------------------------------------------------
// Register floor
// ----------------------------------------------------------------------------
// A read must return at least the floor held as the access started. A core
// reset during the access voids the comparison.
module tsf_read_floor (
  input logic        active,
  input logic [11:0] offset,
  input int unsigned floor
);

  int unsigned held            = 0;
  bit          pending         = 1'b0;
  int          resets          = 0;
  int          resets_at_start = 0;

  always @(negedge tsf_tb.rst_n) resets++;

  always @(negedge tsf_tb.pclk) begin
    if (tsf_tb.psel === 1'b1 && tsf_tb.penable === 1'b0) begin
      held            <= floor;
      resets_at_start <= resets;
      pending         <= active && tsf_tb.pwrite === 1'b0 && tsf_tb.paddr == offset && tsf_tb.rst_n === 1'b1;
    end else if (pending && tsf_tb.pready === 1'b1) begin
      if (tsf_tb.pslverr === 1'b0 && resets == resets_at_start && tsf_tb.prdata < held)
        tsf_tb.fail($sformatf("%m: register %03h reads %0d, below the %0d events seen at the pins", offset,
                              tsf_tb.prdata, held));
      pending <= 1'b0;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Event counter gates
// ----------------------------------------------------------------------------
// A counter's gate opens only in cycles in which the counter steps, so each
// open cycle adds at least one to its register.
module tsf_counter_gate_check (
  input wire CLK,
  input wire GATE,
  input wire SCE
);

  int          slot   = -1;
  int unsigned opened = 0;
  logic        steady;

  initial begin
    int index;
    index = tsf_inner::number_after($sformatf("%m"), "u_apb_regs.g_counter[");
    if (index >= 0) slot = index < 8 ? index : index + 4;
    index = tsf_inner::number_after($sformatf("%m"), "u_apb_regs.g_discarded[");
    if (index >= 0) slot = 8 + index;
  end

  tsf_reset_watch u_reset_watch (
    .clk    (CLK),
    .steady (steady)
  );

  // The gate's latch takes GATE while CLK is low, for the next rising edge.
  always @(negedge CLK) begin
    if (tsf_tb.rst_n !== 1'b1) opened <= 0;
    else if (slot >= 0 && steady && GATE === 1'b1 && SCE === 1'b0) opened <= opened + 1;
  end

  tsf_read_floor u_read_floor (
    .active (slot >= 0),
    .offset (12'h020 + 12'(4 * slot)),
    .floor  (opened)
  );

endmodule

// ----------------------------------------------------------------------------
// BIST operations of one port
// ----------------------------------------------------------------------------
module tsf_march_port #(
  parameter string NAME  = "port A",
  parameter int    WIDTH = 32
) (
  input  logic                               clk,
  input  logic                               steady,
  input  logic                               due,
  input  logic                               bist_en,
  input  logic                               men,
  input  logic                               wen,
  input  logic                               ren,
  input  logic [tsf_inner::ADDRESS_BITS-1:0] addr,
  input  logic [WIDTH-1:0]                   din,
  output logic                               done
);

  localparam int W = tsf_inner::ADDRESS_BITS;

  int           index = 0;
  logic [W+1:0] expected;

  assign done     = index == tsf_inner::MARCH_LENGTH;
  assign expected = tsf_inner::march_operation(index);

  always @(negedge clk) begin
    if (!steady || bist_en !== 1'b1) begin
      if (steady && men !== 1'b0) tsf_tb.fail($sformatf("%m: %s enabled with its BIST enable low", NAME));
      index <= 0;
    end else if (men === 1'b1) begin
      if (!due || done)
        tsf_tb.fail($sformatf("%m: %s enabled where the march does not use it", NAME));
      else if (wen !== expected[W+1] || (!expected[W+1] && ren !== 1'b1))
        tsf_tb.fail($sformatf("%m: %s operation %0d has write %b and read %b, the march a %0s", NAME, index,
                              wen, ren, expected[W+1] ? "write" : "read"));
      else if (addr !== expected[W-1:0])
        tsf_tb.fail($sformatf("%m: %s operation %0d at address %0d, the march at %0d", NAME, index, addr,
                              expected[W-1:0]));
      else if (expected[W+1] && din !== {WIDTH{expected[W]}})
        tsf_tb.fail($sformatf("%m: %s operation %0d writes %h, the march all %b", NAME, index, din,
                              expected[W]));
      index <= index + 1;
    end else if (men !== 1'b0 || (index != 0 && !done)) begin
      tsf_tb.fail($sformatf("%m: %s enable %b after operation %0d of the march", NAME, men, index));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bucket and bank macros
// ----------------------------------------------------------------------------
// Port A of every SRAM runs the march first, then port B of each bucket, and
// a run ends early only by a core reset. Outside BIST each functional write
// belongs to a stored cluster, so a macro never has more than STORED.
module tsf_bucket_check (
  input wire                               A_CLK,
  input wire                               A_MEN,
  input wire                               A_BIST_EN,
  input wire                               A_BIST_MEN,
  input wire                               A_BIST_WEN,
  input wire                               A_BIST_REN,
  input wire [tsf_inner::ADDRESS_BITS-1:0] A_BIST_ADDR,
  input wire [31:0]                        A_BIST_DIN,
  input wire                               B_MEN,
  input wire                               B_BIST_EN,
  input wire                               B_BIST_MEN,
  input wire                               B_BIST_WEN,
  input wire                               B_BIST_REN,
  input wire [tsf_inner::ADDRESS_BITS-1:0] B_BIST_ADDR,
  input wire [31:0]                        B_BIST_DIN,
  input wire [tsf_inner::ADDRESS_BITS-1:0] B_ADDR,
  input wire [31:0]                        B_DOUT
);

  localparam int W = tsf_inner::ADDRESS_BITS;

  logic        steady;
  logic        a_done;
  logic        b_done;
  logic        enable_last   = 1'b0;
  logic        men_last      = 1'b0;
  int unsigned writes        = 0;
  int          slice         = -1;
  int          bucket        = -1;
  int          resets        = 0;
  int          resets_at_run = 0;
  wire         men_any       = A_MEN | A_BIST_MEN | B_MEN | B_BIST_MEN;

  initial begin
    slice  = tsf_inner::number_after($sformatf("%m"), "u_slice");
    bucket = tsf_inner::number_after($sformatf("%m"), "u_bucket");
  end

  always @(negedge tsf_tb.rst_n) resets++;

  tsf_reset_watch u_reset_watch (
    .clk    (A_CLK),
    .steady (steady)
  );

  // Refill reads for the window check, with the pad of the hit word that
  // port B shows in the next cycle. The address holds the row slot above
  // the rank, whose lowest bit is the bucket and the row's parity.
  logic         read_seen = 1'b0;
  logic [1:0]   read_slot;
  logic [W-2:0] read_rank;
  logic [W-2:0] rank_now;

  assign rank_now = {B_ADDR[W-3:0], B_ADDR[W-2] ^ 1'(bucket)};

  always @(negedge A_CLK) begin
    if (read_seen) tsf_inner::read_pad[slice][read_slot][read_rank] = int'(B_DOUT[31:24]);
    read_seen <= 1'b0;
    if (slice >= 0 && bucket >= 0 && steady && B_BIST_EN === 1'b0 && B_MEN === 1'b1) begin
      tsf_inner::note_read(slice, int'(B_ADDR[W-1:W-2]), int'(rank_now), tsf_tb.cycle);
      read_slot <= B_ADDR[W-1:W-2];
      read_rank <= rank_now;
      read_seen <= 1'b1;
    end
  end

  tsf_march_port #(.NAME("port A"), .WIDTH(32)) u_port_a (
    .clk     (A_CLK),
    .steady  (steady),
    .due     (1'b1),
    .bist_en (A_BIST_EN),
    .men     (A_BIST_MEN),
    .wen     (A_BIST_WEN),
    .ren     (A_BIST_REN),
    .addr    (A_BIST_ADDR),
    .din     (A_BIST_DIN),
    .done    (a_done)
  );

  tsf_march_port #(.NAME("port B"), .WIDTH(32)) u_port_b (
    .clk     (A_CLK),
    .steady  (steady),
    .due     (a_done),
    .bist_en (B_BIST_EN),
    .men     (B_BIST_MEN),
    .wen     (B_BIST_WEN),
    .ren     (B_BIST_REN),
    .addr    (B_BIST_ADDR),
    .din     (B_BIST_DIN),
    .done    (b_done)
  );

  always @(negedge A_CLK) begin
    enable_last <= A_BIST_EN;
    men_last    <= men_any;
    if (tsf_tb.rst_n !== 1'b1) writes <= 0;
    if (steady) begin
      if (A_BIST_EN !== B_BIST_EN) tsf_tb.fail($sformatf("%m: the BIST enables of ports A and B differ"));
      if (A_BIST_EN !== enable_last && (men_any !== 1'b0 || men_last !== 1'b0))
        tsf_tb.fail($sformatf("%m: BIST enable changed beside a memory enable"));
      if (A_BIST_EN !== 1'b0 && (A_MEN !== 1'b0 || B_MEN !== 1'b0))
        tsf_tb.fail($sformatf("%m: functional memory enable during BIST"));
      if (A_BIST_EN === 1'b0 && enable_last === 1'b1 && resets == resets_at_run && !(a_done && b_done))
        tsf_tb.fail($sformatf("%m: BIST enable fell before the march ended (port A %0s, port B %0s)",
                              a_done ? "done" : "not done", b_done ? "done" : "not done"));
      if (A_BIST_EN === 1'b1 && enable_last === 1'b0) resets_at_run <= resets;
      if (A_BIST_EN === 1'b0 && A_MEN === 1'b1) writes <= writes + 1;
    end
  end

  tsf_read_floor u_read_floor (
    .active (slice >= 0),
    .offset (12'h020 + 12'(4 * slice)),
    .floor  (writes)
  );

endmodule

module tsf_bank_check (
  input wire                               A_CLK,
  input wire                               A_MEN,
  input wire                               A_WEN,
  input wire                               A_BIST_EN,
  input wire                               A_BIST_MEN,
  input wire                               A_BIST_WEN,
  input wire                               A_BIST_REN,
  input wire [tsf_inner::ADDRESS_BITS-1:0] A_BIST_ADDR,
  input wire [63:0]                        A_BIST_DIN
);

  logic        steady;
  logic        a_done;
  logic        enable_last   = 1'b0;
  logic        men_last      = 1'b0;
  int unsigned writes        = 0;
  int          slice         = -1;
  int          resets        = 0;
  int          resets_at_run = 0;
  wire         men_any       = A_MEN | A_BIST_MEN;

  initial slice = tsf_inner::number_after($sformatf("%m"), "u_slice");

  always @(negedge tsf_tb.rst_n) resets++;

  tsf_reset_watch u_reset_watch (
    .clk    (A_CLK),
    .steady (steady)
  );

  tsf_march_port #(.NAME("port A"), .WIDTH(64)) u_port_a (
    .clk     (A_CLK),
    .steady  (steady),
    .due     (1'b1),
    .bist_en (A_BIST_EN),
    .men     (A_BIST_MEN),
    .wen     (A_BIST_WEN),
    .ren     (A_BIST_REN),
    .addr    (A_BIST_ADDR),
    .din     (A_BIST_DIN),
    .done    (a_done)
  );

  always @(negedge A_CLK) begin
    enable_last <= A_BIST_EN;
    men_last    <= men_any;
    if (tsf_tb.rst_n !== 1'b1) writes <= 0;
    if (steady) begin
      if (A_BIST_EN !== enable_last && (men_any !== 1'b0 || men_last !== 1'b0))
        tsf_tb.fail($sformatf("%m: BIST enable changed beside a memory enable"));
      if (A_BIST_EN !== 1'b0 && A_MEN !== 1'b0)
        tsf_tb.fail($sformatf("%m: functional memory enable during BIST"));
      if (A_BIST_EN === 1'b0 && enable_last === 1'b1 && resets == resets_at_run && !a_done)
        tsf_tb.fail($sformatf("%m: BIST enable fell before the march ended"));
      if (A_BIST_EN === 1'b1 && enable_last === 1'b0) resets_at_run <= resets;
      if (A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1) writes <= writes + 1;
    end
  end

  tsf_read_floor u_read_floor (
    .active (slice >= 0),
    .offset (12'h020 + 12'(4 * slice)),
    .floor  (writes)
  );

endmodule

// ----------------------------------------------------------------------------
// Window limits
// ----------------------------------------------------------------------------
// Once the LANES / 2-th hit from the end of a previous row's refill reads is
// in its queue, that row's limit is at least the hit's pad plus 4, so an
// open window's win_pad may not fall below the lower of the two rows'
// bounds. While that hit is still in flight the slice cannot know its pad
// and may hold the limit lower, so no bound is taken for the row. A hit is
// taken as landed four cycles after its read, one more than the refill
// needs, and as possibly gone once a head word of the row lies more than
// four pads above it. Both can only skip a comparison.
//
// From above, the limit of a row whose reads have begun and that still has
// hits to load is at most max(L - 5, floor((h + L) / 2)), with h taken as L
// until that hit has arrived, and -1 before any hit has arrived. A hit
// counts as arrived two cycles after its read, and a row holds the clusters
// accepted for it in the window. win_pad keeps its highest value while the
// window stays open, so it may not exceed the highest ceiling since the
// cycle before the window opened. The ceiling is 255 where a read or a row
// count is not known. A flattened top has no slice module, and both checks
// are then left out.
module tsf_window_check (
  input wire        clk,
  input wire [39:0] clu_data,
  input wire        clu_pend,
  input wire        clu_valid,
  input wire        clu_ready,
  input wire        win_open,
  input wire [6:0]  win_row,
  input wire [7:0]  win_pad,
  input wire        bist_en
);

  localparam int C = 3;

  int     slice        = -1;
  logic   steady;
  longint now          = 0;
  longint changed      = 0;
  int     last_row     = -1;
  int     near         = -1;
  int     far          = -1;
  int     head_max     [128];
  int     hits         [128];
  int     near_ceiling = 255;
  int     far_ceiling  = 255;
  int     ceiling      = 255;
  logic   was_open     = 1'b0;

  initial begin
    slice = tsf_inner::number_after($sformatf("%m"), "u_slice");
    foreach (head_max[r]) head_max[r] = 0;
    foreach (hits[r]) hits[r] = 0;
    if (slice >= 0) begin
      for (int slot = 0; slot < 4; slot++) begin
        tsf_inner::restart_cycle[slice][slot] = -1;
        for (int rank = 0; rank < tsf_inner::RANKS; rank++) begin
          tsf_inner::read_cycle[slice][slot][rank] = -1;
          tsf_inner::read_pad[slice][slot][rank]   = -1;
        end
      end
    end
  end

  tsf_reset_watch u_reset_watch (
    .clk    (clk),
    .steady (steady)
  );

  // bound of previous row `row` of row `current` in cycle `at`, or -1 where
  // the reads leave it open
  function automatic int row_bound(int current, int row, longint at);
    int     slot;
    int     count;
    int     rank;
    int     last;
    int     top;
    int     low;
    int     bound;
    longint start;
    if (row < 0) return -1;
    slot  = row % 4;
    start = tsf_inner::restart_cycle[slice][slot];
    if (start < changed - 1 || start > at) return -1;
    count = 0;
    for (int k = 0; k < tsf_inner::RANKS; k++) begin
      if (tsf_inner::read_cycle[slice][slot][k] < start || tsf_inner::read_cycle[slice][slot][k] > at) break;
      count = k + 1;
    end
    last = -1;
    for (int k = count - 1; k >= 0; k--) begin
      if (tsf_inner::read_cycle[slice][slot][k] <= at - 3) begin
        last = k;
        break;
      end
    end
    if (last < 0) return -1;
    top = tsf_inner::read_pad[slice][slot][last];
    if (top < 0) return -1;
    bound = top - 5;
    if (count >= C) begin
      rank = count - C;
      low  = (tsf_inner::read_cycle[slice][slot][rank] <= at - 3) ? tsf_inner::read_pad[slice][slot][rank] : top;
      if (low < 0 || low + 4 < head_max[current]) return -1;
      if ((low + top) / 2 > bound) bound = (low + top) / 2;
    end
    if (bound < 0) return -1;
    return bound > 255 ? 255 : bound;
  endfunction

  // highest limit of previous row `row` in cycle `at`
  function automatic int row_ceiling(int row, longint at);
    int     slot;
    int     count;
    int     last;
    int     top;
    int     low;
    longint start;
    if (row < 0 || hits[row] == 0) return 255;
    slot  = row % 4;
    start = tsf_inner::restart_cycle[slice][slot];
    if (start < changed - 1 || start > at) return 255;
    count = 0;
    for (int k = 0; k < tsf_inner::RANKS; k++) begin
      if (tsf_inner::read_cycle[slice][slot][k] < start || tsf_inner::read_cycle[slice][slot][k] > at) break;
      count = k + 1;
    end
    if (count >= hits[row]) return 255;
    last = -1;
    for (int k = count - 1; k >= 0; k--) begin
      if (tsf_inner::read_cycle[slice][slot][k] <= at - 2) begin
        last = k;
        break;
      end
    end
    if (last < 0) return -1;
    top = tsf_inner::read_pad[slice][slot][last];
    if (top < 0) return 255;
    if (count < C || tsf_inner::read_cycle[slice][slot][count - C] > at - 2) return top;
    low = tsf_inner::read_pad[slice][slot][count - C];
    if (low < 0) return 255;
    return (low + top) / 2 > top - 5 ? (low + top) / 2 : top - 5;
  endfunction

  always @(negedge clk) begin
    now = tsf_tb.cycle;

    // the previous cycle's ceiling, the highest since the window opened
    near_ceiling = 255;
    far_ceiling  = 255;
    if (slice >= 0 && steady && int'(win_row) == last_row) begin
      near_ceiling = row_ceiling(last_row - 1, now - 1);
      far_ceiling  = row_ceiling(last_row - 2, now - 1);
    end
    if (near_ceiling > far_ceiling) near_ceiling = far_ceiling;
    if (was_open !== 1'b1 || near_ceiling > ceiling) ceiling = near_ceiling;
    was_open = win_open;
    if (slice >= 0 && steady && win_open === 1'b1 && int'(win_pad) > ceiling)
      tsf_tb.fail($sformatf("%m: win_pad %0d in row %0d, above the ceiling %0d from the reads of rows %0d and %0d",
                            win_pad, last_row, ceiling, last_row - 1, last_row - 2));

    // the previous cycle's bound against this cycle's win_pad
    near = -1;
    far  = -1;
    if (slice >= 0 && steady && win_open === 1'b1 && int'(win_row) == last_row && changed < now - 1) begin
      near = row_bound(last_row, last_row - 1, now - 1);
      far  = row_bound(last_row, last_row - 2, now - 1);
    end
    if (near >= 0 && far >= 0 && int'(win_pad) < (near < far ? near : far))
      tsf_tb.fail($sformatf("%m: win_pad %0d in row %0d, below the limits %0d and %0d of rows %0d and %0d",
                            win_pad, last_row, near, far, last_row - 1, last_row - 2));

    // row changes, markers, BIST and resets void the reads before them
    if (!steady || tsf_tb.rst_n !== 1'b1 || bist_en !== 1'b0
        || (clu_valid === 1'b1 && clu_ready === 1'b1 && clu_data[39] === 1'b1)) begin
      changed = now;
      foreach (head_max[r]) head_max[r] = 0;
      foreach (hits[r]) hits[r] = 0;
    end
    if (int'(win_row) != last_row) changed = now;
    last_row = int'(win_row);
    if (clu_pend === 1'b1 && clu_data[39] === 1'b0 && int'(clu_data[31:24]) > head_max[clu_data[38:32]])
      head_max[clu_data[38:32]] = int'(clu_data[31:24]);
    if (clu_valid === 1'b1 && clu_ready === 1'b1 && clu_data[39] === 1'b0
        && hits[clu_data[38:32]] < tsf_inner::WORDS / 2)
      hits[clu_data[38:32]]++;
  end

endmodule

// ----------------------------------------------------------------------------
// Slice end records
// ----------------------------------------------------------------------------
// Bits 15:0 of a slice's end record count the segment records that the
// slice sent since its previous end record or the last core reset,
// saturating at 65,535. The top's merger counts the segments itself and
// drops this field, so it is checked here, at the slice's seg_data. A record
// is sent where seg_valid and seg_ready are both high at a falling edge,
// since both come from registers. A flattened top has no slice module, and
// the check is then left out.
module tsf_end_count_check (
  input wire        clk,
  input wire [63:0] seg_data,
  input wire        seg_valid,
  input wire        seg_ready
);

  localparam int COUNT_LIMIT = 65535;

  int sent = 0;

  initial tsf_tb.end_count_probe = 1'b1;

  always @(negedge tsf_tb.rst_n) sent = 0;

  always @(negedge clk) begin
    if (tsf_tb.rst_n === 1'b1 && seg_valid === 1'b1 && seg_ready === 1'b1) begin
      if (seg_data[63:62] === 2'd0) begin
        if (sent < COUNT_LIMIT) sent++;
      end else if (seg_data[63:62] === 2'd1) begin
        if (seg_data[15:0] !== 16'(sent))
          tsf_tb.fail($sformatf("%m: end record of window %0d carries count %0d after %0d segment records",
                                seg_data[59:52], seg_data[15:0], sent));
        tsf_tb.slice_ends++;
        sent = 0;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// BIST status copy
// ----------------------------------------------------------------------------
// The TAP's copy may take a new value only at a rising tck edge before which
// the controller's snapshot has been still for one tck period. The snapshot
// changes at rising clk edges, which never meet a tck edge, and both sides
// are compared at falling edges. A flattened netlist has neither module, and
// the check is then left out.
module tsf_snapshot_watch (
  input wire        clk,
  input wire [18:0] status_snapshot
);

  realtime     rise_time = 0;
  logic [18:0] snapshot_before;

  always @(posedge clk) rise_time = $realtime;

  always @(negedge clk) begin
    if (status_snapshot !== snapshot_before) begin
      tsf_inner::snapshot_changed[1] = tsf_inner::snapshot_changed[0];
      tsf_inner::snapshot_changed[0] = rise_time;
    end
    snapshot_before = status_snapshot;
  end

endmodule

module tsf_copy_check (
  input wire        tck,
  input wire [18:0] status_copy
);

  localparam real STILL_NS = 50.0;

  realtime     rise_time = 0;
  realtime     changed;
  logic [18:0] copy_before;

  initial tsf_tb.copy_probe = 1'b1;

  always @(posedge tck) rise_time = $realtime;

  always @(negedge tck) begin
    if (tsf_tb.copy_checks && status_copy !== copy_before) begin
      tsf_tb.copy_changes = tsf_tb.copy_changes + 1;
      changed = tsf_inner::snapshot_changed[0] < rise_time ? tsf_inner::snapshot_changed[0]
                                                           : tsf_inner::snapshot_changed[1];
      if (rise_time - changed < STILL_NS)
        tsf_tb.fail($sformatf("%m: the copy took %05h at %0t, %0.1f ns after the snapshot changed", status_copy,
                              rise_time, rise_time - changed));
    end
    copy_before = status_copy;
  end

endmodule

bind tsf_slice                       tsf_window_check       u_window_check (.*);
bind tsf_slice                       tsf_end_count_check    u_end_count_check (.*);
bind tsf_mbist                       tsf_snapshot_watch     u_snapshot_watch (.*);
bind tsf_tap                         tsf_copy_check         u_copy_check (.*);
bind sg13g2_slgcp_1                  tsf_counter_gate_check u_counter_gate_check (.*);
bind RM_IHPSG13_2P_256x32_c2_bm_bist tsf_bucket_check       u_bucket_check (.*);
bind RM_IHPSG13_1P_256x64_c2_bm_bist tsf_bank_check         u_bank_check (.*);

`endif
