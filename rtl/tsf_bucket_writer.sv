// ============================================================================
// tsf_bucket_writer.sv
// Input stage, row slots, hit counts and bucket writes
// ============================================================================

module tsf_bucket_writer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [39:0]      clu_data,
  input  logic             clu_pend,
  input  logic             clu_valid,
  output logic             clu_ready,
  input  logic             accept_allow,

  output logic [39:12]     head_data,
  output logic [9:0]       marker_data,
  output logic             head_pend,
  output logic             head_offered,
  output logic             accept_cluster,
  output logic             accept_marker,

  output logic             store,
  output logic             store_first,
  output logic [6:0]       store_rank,

  input  logic             write_fire,
  input  logic [1:0]       write_slot,
  input  logic [6:0]       write_rank,
  input  logic [31:0]      write_hit,

  input  logic             slot_release,
  input  logic [1:0]       slot_release_index,
  input  logic             window_clear,

  output logic [3:0]       slot_used,
  output logic [3:0][6:0]  slot_row,
  output logic [3:0][7:0]  slot_count,
  output logic [3:0][7:0]  slot_written,

  output logic [1:0]       bucket_men,
  output logic [7:0]       bucket_addr,
  output logic [31:0]      bucket_din,

  output logic             evt_stored,
  output logic             evt_dropped
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic ready_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pend    <= 1'b0;
      head_offered <= 1'b0;
      clu_ready    <= 1'b0;
      ready_last   <= 1'b0;
    end else begin
      head_pend    <= clu_pend;
      head_offered <= clu_valid;
      clu_ready    <= accept_allow;
      ready_last   <= clu_ready;
    end
  end

  // the charge field of a cluster is not used
  always_ff @(posedge clk) begin
    head_data   <= clu_data[39:12];
    marker_data <= clu_data[9:0];
  end

  // the word in the port register was taken in the previous cycle
  assign accept_cluster = head_offered & ready_last & ~head_data[39];
  assign accept_marker  = head_offered & ready_last & head_data[39];

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  logic [6:0] row;
  logic [1:0] slot;
  logic       row_held;
  logic       row_full;

  assign row      = head_data[38:32];
  assign slot     = row[1:0];
  assign row_held = slot_used[slot] & (slot_row[slot] == row);
  assign row_full = row_held & slot_count[slot][7];

  assign store       = accept_cluster & ~row_full;
  assign store_first = accept_cluster & ~row_held;
  assign store_rank  = row_held ? slot_count[slot][6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_stored  <= 1'b0;
      evt_dropped <= 1'b0;
    end else begin
      evt_stored  <= store;
      evt_dropped <= accept_cluster & row_full;
    end
  end

  // ==========================================================================
  // Slot table and row-completion scoreboard
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used    <= 4'd0;
      slot_row     <= '0;
      slot_count   <= '0;
      slot_written <= '0;
    end else if (window_clear) begin
      slot_used    <= 4'd0;
      slot_count   <= '0;
      slot_written <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (slot_release && (slot_release_index == 2'(index))) begin
          slot_used[index] <= 1'b0;
        end

        if (store && (slot == 2'(index))) begin
          if (store_first) begin
            slot_used[index]  <= 1'b1;
            slot_row[index]   <= row;
            slot_count[index] <= 8'd1;
          end else begin
            slot_count[index] <= slot_count[index] + 8'd1;
          end
        end

        // a new row restarts the count of written hits
        if (store && store_first && (slot == 2'(index))) begin
          slot_written[index] <= 8'd0;
        end else if (write_fire && (write_slot == 2'(index))) begin
          slot_written[index] <= slot_written[index] + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Bucket writes on port A
  // ==========================================================================

  // hit k of row r goes to bucket k[0] ^ r[0] at {r[1:0], k[6:1]}
  logic bucket_select;

  assign bucket_select = write_rank[0] ^ write_slot[0];
  assign bucket_men    = {write_fire & bucket_select, write_fire & ~bucket_select};
  assign bucket_addr   = {write_slot, write_rank[6:1]};
  assign bucket_din    = write_hit;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // a new row only takes a slot that its old row has left
  // Checked from the second clock edge on, as the reset is unknown before it.
  a_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> !(store_first && slot_used[slot]));

endmodule
