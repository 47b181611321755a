// ============================================================================
// tsf_top.sv
// Slough-TSF top level
// ============================================================================

module tsf_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [39:0] clu0_data,
  input  logic [39:0] clu1_data,
  input  logic [39:0] clu2_data,
  input  logic [39:0] clu3_data,
  input  logic        clu0_valid,
  input  logic        clu1_valid,
  input  logic        clu2_valid,
  input  logic        clu3_valid,
  output logic        clu0_ready,
  output logic        clu1_ready,
  output logic        clu2_ready,
  output logic        clu3_ready,

  output logic [63:0] seg_tdata,
  output logic        seg_tvalid,
  input  logic        seg_tready,
  output logic        seg_tlast,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk;
  logic apb_clk;
  logic apb_rst_n;

  // The BIST enable and the assertions also sample the core reset as data.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  tsf_clock_mux u_core_clock_mux (
    .clk_func    (clk),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  tsf_clock_mux u_apb_clock_mux (
    .clk_func    (pclk),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (apb_clk)
  );

  tsf_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  tsf_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  logic [3:0][39:0] slice_clu_data;
  logic [3:0]       slice_clu_pend;
  logic [3:0]       slice_clu_valid;
  logic [3:0]       slice_clu_ready;
  logic [3:0]       win_open;
  logic [3:0][6:0]  win_row;
  logic [3:0][7:0]  win_pad;
  logic [3:0]       win_mark;
  logic [3:0][63:0] slice_seg_data;
  logic [3:0]       slice_seg_valid;
  logic [3:0]       slice_seg_ready;
  logic [3:0]       evt_stored;
  logic [3:0]       evt_dropped;
  logic [3:0]       evt_segment;
  logic [3:0]       slice_idle;
  logic [3:0][3:0]  slice_bist_fail;
  logic [2:0][7:0]  scan_chain;

  logic [3:0]       sector_enable;
  logic [3:0]       kill;
  logic [3:0]       cfg_min_hits;
  logic [6:0]       cfg_tol_x;
  logic [6:0]       cfg_tol_t;
  logic [3:0]       sectors_active;
  logic [3:0][2:0]  discard_count;
  logic [3:0]       join_pulse;
  logic [3:0][7:0]  join_window;
  logic [3:0]       offer_idle;
  logic [3:0]       merge_member;
  logic [7:0]       merge_window;
  logic             window_sent;
  logic             late_discard;

  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic             bist_portb;
  logic             bist_data;
  logic [7:0]       bist_addr;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_pass;
  logic             ports_closed;
  logic [15:0]      bist_fail;

  // --------------------------------------------------------------------------
  // Cluster distributor
  // --------------------------------------------------------------------------

  tsf_distributor u_distributor (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port_data     ({clu3_data, clu2_data, clu1_data, clu0_data}),
    .port_valid    ({clu3_valid, clu2_valid, clu1_valid, clu0_valid}),
    .port_ready    ({clu3_ready, clu2_ready, clu1_ready, clu0_ready}),
    .sector_enable (sector_enable),
    .kill          (kill),
    .close         (ports_closed),
    .merge_member  (merge_member),
    .merge_window  (merge_window),
    .active        (sectors_active),
    .discard_count (discard_count),
    .join_pulse    (join_pulse),
    .join_window   (join_window),
    .offer_idle    (offer_idle),
    .clu_data      (slice_clu_data),
    .clu_pend      (slice_clu_pend),
    .clu_valid     (slice_clu_valid),
    .clu_ready     (slice_clu_ready),
    .win_open      (win_open),
    .win_row       (win_row),
    .win_pad       (win_pad),
    .win_mark      (win_mark)
  );

  // --------------------------------------------------------------------------
  // Slices, west to east
  // --------------------------------------------------------------------------

  // No register counts the slices' evt_window, so it is left open.
  /* verilator lint_off PINCONNECTEMPTY */

  tsf_slice u_slice0 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_chain[0]),
    .clu_data     (slice_clu_data[0]),
    .clu_pend     (slice_clu_pend[0]),
    .clu_valid    (slice_clu_valid[0]),
    .clu_ready    (slice_clu_ready[0]),
    .win_open     (win_open[0]),
    .win_row      (win_row[0]),
    .win_pad      (win_pad[0]),
    .win_mark     (win_mark[0]),
    .seg_data     (slice_seg_data[0]),
    .seg_valid    (slice_seg_valid[0]),
    .seg_ready    (slice_seg_ready[0]),
    .cfg_min_hits (cfg_min_hits),
    .cfg_tol_x    (cfg_tol_x),
    .cfg_tol_t    (cfg_tol_t),
    .evt_stored   (evt_stored[0]),
    .evt_dropped  (evt_dropped[0]),
    .evt_segment  (evt_segment[0]),
    .evt_window   (),
    .idle         (slice_idle[0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_portb   (bist_portb),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_fail    (slice_bist_fail[0])
  );

  tsf_slice u_slice1 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1]),
    .clu_data     (slice_clu_data[1]),
    .clu_pend     (slice_clu_pend[1]),
    .clu_valid    (slice_clu_valid[1]),
    .clu_ready    (slice_clu_ready[1]),
    .win_open     (win_open[1]),
    .win_row      (win_row[1]),
    .win_pad      (win_pad[1]),
    .win_mark     (win_mark[1]),
    .seg_data     (slice_seg_data[1]),
    .seg_valid    (slice_seg_valid[1]),
    .seg_ready    (slice_seg_ready[1]),
    .cfg_min_hits (cfg_min_hits),
    .cfg_tol_x    (cfg_tol_x),
    .cfg_tol_t    (cfg_tol_t),
    .evt_stored   (evt_stored[1]),
    .evt_dropped  (evt_dropped[1]),
    .evt_segment  (evt_segment[1]),
    .evt_window   (),
    .idle         (slice_idle[1]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_portb   (bist_portb),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_fail    (slice_bist_fail[1])
  );

  tsf_slice u_slice2 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2]),
    .clu_data     (slice_clu_data[2]),
    .clu_pend     (slice_clu_pend[2]),
    .clu_valid    (slice_clu_valid[2]),
    .clu_ready    (slice_clu_ready[2]),
    .win_open     (win_open[2]),
    .win_row      (win_row[2]),
    .win_pad      (win_pad[2]),
    .win_mark     (win_mark[2]),
    .seg_data     (slice_seg_data[2]),
    .seg_valid    (slice_seg_valid[2]),
    .seg_ready    (slice_seg_ready[2]),
    .cfg_min_hits (cfg_min_hits),
    .cfg_tol_x    (cfg_tol_x),
    .cfg_tol_t    (cfg_tol_t),
    .evt_stored   (evt_stored[2]),
    .evt_dropped  (evt_dropped[2]),
    .evt_segment  (evt_segment[2]),
    .evt_window   (),
    .idle         (slice_idle[2]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_portb   (bist_portb),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_fail    (slice_bist_fail[2])
  );

  tsf_slice u_slice3 (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_out),
    .clu_data     (slice_clu_data[3]),
    .clu_pend     (slice_clu_pend[3]),
    .clu_valid    (slice_clu_valid[3]),
    .clu_ready    (slice_clu_ready[3]),
    .win_open     (win_open[3]),
    .win_row      (win_row[3]),
    .win_pad      (win_pad[3]),
    .win_mark     (win_mark[3]),
    .seg_data     (slice_seg_data[3]),
    .seg_valid    (slice_seg_valid[3]),
    .seg_ready    (slice_seg_ready[3]),
    .cfg_min_hits (cfg_min_hits),
    .cfg_tol_x    (cfg_tol_x),
    .cfg_tol_t    (cfg_tol_t),
    .evt_stored   (evt_stored[3]),
    .evt_dropped  (evt_dropped[3]),
    .evt_segment  (evt_segment[3]),
    .evt_window   (),
    .idle         (slice_idle[3]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_portb   (bist_portb),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_fail    (slice_bist_fail[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Segment merger
  // --------------------------------------------------------------------------

  // Record bit 63 and the sector field are 0 from every slice, so the merger
  // takes no register for them.
  logic [3:0][60:0] slice_record;

  for (genvar sector = 0; sector < 4; sector++) begin : g_record
    assign slice_record[sector] = {slice_seg_data[sector][62], slice_seg_data[sector][59:0]};

    record_zero_bits: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                       slice_seg_valid[sector] |-> (slice_seg_data[sector][63] == 1'b0)
                                                                 & (slice_seg_data[sector][61:60] == 2'd0));
  end

  tsf_merger u_merger (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slice_data     (slice_record),
    .slice_valid    (slice_seg_valid),
    .slice_ready    (slice_seg_ready),
    .discard_all    (ports_closed),
    .join_pulse     (join_pulse),
    .join_window    (join_window),
    .member         (merge_member),
    .current_window (merge_window),
    .window_sent    (window_sent),
    .late_discard   (late_discard),
    .seg_tdata      (seg_tdata),
    .seg_tvalid     (seg_tvalid),
    .seg_tlast      (seg_tlast),
    .seg_tready     (seg_tready)
  );

  // --------------------------------------------------------------------------
  // APB registers
  // --------------------------------------------------------------------------

  logic        apb_request;
  logic [11:0] apb_request_address;
  logic        apb_request_write;
  logic [31:0] apb_request_data;
  logic        core_ack;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        core_alive;

  tsf_apb_bridge u_apb_bridge (
    .clk             (apb_clk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_write   (apb_request_write),
    .request_data    (apb_request_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data),
    .core_error      (core_error),
    .core_alive      (core_alive)
  );

  tsf_apb_regs u_apb_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_write   (apb_request_write),
    .request_data    (apb_request_data),
    .ack             (core_ack),
    .read_data       (core_read_data),
    .error           (core_error),
    .alive           (core_alive),
    .sector_enable   (sector_enable),
    .kill            (kill),
    .cfg_min_hits    (cfg_min_hits),
    .cfg_tol_x       (cfg_tol_x),
    .cfg_tol_t       (cfg_tol_t),
    .sectors_active  (sectors_active),
    .sectors_joined  (merge_member),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .ports_closed    (ports_closed),
    .bist_fail       (bist_fail),
    .evt_stored      (evt_stored),
    .evt_dropped     (evt_dropped),
    .evt_segment     (evt_segment),
    .evt_discard     (discard_count),
    .evt_window_sent (window_sent),
    .evt_late        (late_discard)
  );

  // --------------------------------------------------------------------------
  // Memory BIST and TAP
  // --------------------------------------------------------------------------

  logic        bist_request;
  logic        bist_request_ack;
  logic [18:0] status_snapshot;
  logic        status_held;
  logic        status_request;

  tsf_mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start_request   (bist_request),
    .start_ack       (bist_request_ack),
    .status_snapshot (status_snapshot),
    .status_held     (status_held),
    .status_request  (status_request),
    .offer_idle      (offer_idle),
    .slice_idle      (slice_idle),
    .slice_fail      (slice_bist_fail),
    .busy            (bist_busy),
    .done            (bist_done),
    .pass            (bist_pass),
    .ports_closed    (ports_closed),
    .fail            (bist_fail),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_portb      (bist_portb),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr)
  );

  // trst_n acts on the TAP directly. IEEE 1149.1 has the controller leave
  // Test-Logic-Reset on the first rising tck edge after the release.
  tsf_tap u_tap (
    .tck              (tck),
    .rst_n            (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_request     (bist_request),
    .bist_request_ack (bist_request_ack),
    .status_snapshot  (status_snapshot),
    .status_held      (status_held),
    .status_request   (status_request)
  );

endmodule
