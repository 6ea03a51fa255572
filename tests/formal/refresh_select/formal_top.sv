// Refresh select proof harness

module formal_top
  import rate_estimator_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_next,
  input  logic         commit_valid,
  input  logic [63:0]  commit_data,
  input  logic         adapt_disable,
  input  logic         update_ready,
  input  logic [6:0]   context_luma_row,
  input  logic [6:0]   context_partition_row,
  input  logic         updates_idle,
  input  logic         reads_busy,
  input  logic         context_done,
  input  logic         update_lo_enable,
  input  logic         update_lo_write,
  input  logic [5:0]   update_lo_address,
  input  logic         update_hi_enable,
  input  logic         update_hi_write,
  input  logic [5:0]   update_hi_address,
  input  logic [255:0] work_lo_read_data,
  input  logic [255:0] work_hi_read_data,
  input  logic [255:0] tile_lo_read_data,
  input  logic [255:0] tile_hi_read_data,
  input  logic         dma_in_valid,
  input  logic         dma_in_first,
  input  logic [127:0] dma_in_data,
  input  logic         dma_out_ready
);

  // Command link
  logic        command_valid;
  logic        command_ready;
  logic [3:0]  command_op;
  logic [59:0] command_data;
  logic        command_done;
  logic        tile_copy_start;
  logic        in_tile;
  logic        commit_ready;

  // Probes, with the copy engine's phase codes
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_WAIT = 3'd1;
  localparam logic [2:0] PHASE_DRAIN = 3'd3;

  logic        holding;
  logic        port_valid;
  logic [3:0]  port_op;
  logic [2:0]  phase;
  logic        copying;
  logic        op_refresh;
  logic        starting_refresh;

  commit_unit u_commit_unit (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rst_n_next            (rst_n_next),
    .commit_valid          (commit_valid),
    .commit_ready          (commit_ready),
    .commit_data           (commit_data),
    .adapt_disable         (adapt_disable),
    .in_tile               (in_tile),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_op            (command_op),
    .command_data          (command_data),
    .command_done          (command_done),
    .tile_copy_start       (tile_copy_start),
    .update_valid          (),
    .update_ready          (update_ready),
    .update_row            (),
    .update_symbol         (),
    .updates_pending       (),
    .context_block         (),
    .context_partition     (),
    .context_column        (),
    .context_row           (),
    .context_block_size    (),
    .context_mode          (),
    .context_node_size     (),
    .context_partition_type(),
    .context_luma_row      (context_luma_row),
    .context_partition_row (context_partition_row),
    .dropped_count         (),
    .commit_count          (),
    .probe_holding         (holding),
    .probe_port_valid      (port_valid),
    .probe_port_op         (port_op)
  );

  copy_engine u_copy_engine (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rst_n_next            (rst_n_next),
    .scan_en               (1'b0),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_op            (command_op),
    .command_data          (command_data),
    .command_done          (command_done),
    .tile_copy_start       (tile_copy_start),
    .updates_idle          (updates_idle),
    .reads_busy            (reads_busy),
    .query_enable          (),
    .in_tile               (in_tile),
    .context_request       (),
    .context_op            (),
    .context_next_column   (),
    .context_new_row       (),
    .context_done          (context_done),
    .update_lo_enable      (update_lo_enable),
    .update_lo_write       (update_lo_write),
    .update_lo_address     (update_lo_address),
    .update_hi_enable      (update_hi_enable),
    .update_hi_write       (update_hi_write),
    .update_hi_address     (update_hi_address),
    .work_owner            (),
    .work_lo_enable        (),
    .work_lo_write         (),
    .work_lo_address       (),
    .work_lo_read_data     (work_lo_read_data),
    .work_hi_enable        (),
    .work_hi_write         (),
    .work_hi_address       (),
    .work_hi_read_data     (work_hi_read_data),
    .tile_lo_enable        (),
    .tile_lo_write         (),
    .tile_lo_address       (),
    .tile_lo_read_data     (tile_lo_read_data),
    .tile_hi_enable        (),
    .tile_hi_write         (),
    .tile_hi_address       (),
    .tile_hi_read_data     (tile_hi_read_data),
    .query_owner           (),
    .query_lo_write        (),
    .query_lo_address      (),
    .query_hi_write        (),
    .query_hi_address      (),
    .copy_lo_data          (),
    .copy_hi_data          (),
    .dma_in_valid          (dma_in_valid),
    .dma_in_ready          (),
    .dma_in_first          (dma_in_first),
    .dma_in_data           (dma_in_data),
    .dma_out_valid         (),
    .dma_out_ready         (dma_out_ready),
    .dma_out_first         (),
    .dma_out_data          (),
    .tile_copy_loaded      (),
    .load_active           (),
    .save_active           (),
    .refresh_active        (),
    .probe_phase           (phase),
    .probe_copying         (copying),
    .probe_op_refresh      (op_refresh),
    .probe_starting_refresh(starting_refresh)
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

`ifdef FALSE_CLAIM
  // Claim falsely that a refresh never runs the copy phase
  always_comb begin
    if (started) assert (!(copying && op_refresh));
  end
`else
  // Check that both arms of the refresh_issue select agree in the copy phase
  always_comb begin
    if (started) assert (!copying || (op_refresh == starting_refresh));
  end

  // Hold the commit port while a command runs
  always_comb begin
    if (started && (phase != PHASE_IDLE)) assert (holding && !port_valid);
  end

  // Keep the running command on the held beat
  always_comb begin
    if (started && (phase >= PHASE_WAIT) && (phase <= PHASE_DRAIN)) begin
      assert (op_refresh == (port_op == OP_SUPERBLOCK_END));
    end
  end
`endif

endmodule
