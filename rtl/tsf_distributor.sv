// ============================================================================
// tsf_distributor.sv
// Cluster distributor, one stage per sector
// ============================================================================

module tsf_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0][39:0] port_data,
  input  logic [3:0]       port_valid,
  output logic [3:0]       port_ready,

  input  logic [3:0]       sector_enable,
  input  logic [3:0]       kill,
  input  logic             close,
  input  logic [3:0]       merge_member,
  input  logic [7:0]       merge_window,
  output logic [3:0]       active,
  output logic [3:0][2:0]  discard_count,
  output logic [3:0]       join_pulse,
  output logic [3:0][7:0]  join_window,
  output logic [3:0]       offer_idle,

  output logic [3:0][39:0] clu_data,
  output logic [3:0]       clu_pend,
  output logic [3:0]       clu_valid,
  input  logic [3:0]       clu_ready,
  input  logic [3:0]       win_open,
  input  logic [3:0][6:0]  win_row,
  input  logic [3:0][7:0]  win_pad,
  input  logic [3:0]       win_mark
);

  for (genvar sector = 0; sector < 4; sector++) begin : g_sector
    tsf_sector_stage u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .port_data     (port_data[sector]),
      .port_valid    (port_valid[sector]),
      .port_ready    (port_ready[sector]),
      .enable        (sector_enable[sector]),
      .kill          (kill[sector]),
      .close         (close),
      .merge_member  (merge_member[sector]),
      .merge_open    (merge_member != 4'd0),
      .merge_window  (merge_window),
      .active        (active[sector]),
      .discard_count (discard_count[sector]),
      .join_pulse    (join_pulse[sector]),
      .join_window   (join_window[sector]),
      .offer_idle    (offer_idle[sector]),
      .clu_data      (clu_data[sector]),
      .clu_pend      (clu_pend[sector]),
      .clu_valid     (clu_valid[sector]),
      .clu_ready     (clu_ready[sector]),
      .win_open      (win_open[sector]),
      .win_row       (win_row[sector]),
      .win_pad       (win_pad[sector]),
      .win_mark      (win_mark[sector])
    );
  end

endmodule
