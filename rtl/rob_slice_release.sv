// ----------------------------------------------------------------------------
// rob_slice_release.sv  ready bitmap, release candidate and request count
// ----------------------------------------------------------------------------

module rob_slice_release #(
  parameter int CTX_PER_SLICE = rob_pkg::CTX_PER_SLICE
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // context state
  input  logic [CTX_PER_SLICE-1:0]        enabled,
  input  logic [CTX_PER_SLICE-1:0][23:0]  head,
  input  logic [CTX_PER_SLICE-1:0][63:0]  base,
  input  logic [CTX_PER_SLICE-1:0]        change,
  input  logic [CTX_PER_SLICE-1:0]        binding,

  // completed line write
  input  logic                            ready_set,
  input  logic [7:0]                      ready_slot,

  // grant from the top
  input  logic                            rel_grant,
  output logic [2:0]                      rel_request,

  output logic                            release_fire,
  output logic [7:0]                      release_slot,
  output logic [63:0]                     release_address,
  output logic                            empty_grant,
  output logic [CTX_PER_SLICE-1:0][31:0]  released
);

  localparam int W  = rob_pkg::LINES / CTX_PER_SLICE;
  localparam int LW = (W == 64) ? 6 : (W == 32) ? 5 : 4;
  localparam int CW = 8 - LW;
  localparam int RUN_DEPTH = 4;

  logic [CTX_PER_SLICE-1:0][W-1:0]           ready;
  logic [CTX_PER_SLICE-1:0][RUN_DEPTH-1:0]   run;
  logic [CTX_PER_SLICE-1:0][2:0]             run_length;
  logic [6:0]                                run_total;
  logic [CTX_PER_SLICE-1:0]                  offer;
  logic [CTX_PER_SLICE-1:0]                  after_last;
  logic [CTX_PER_SLICE-1:0]                  offer_after;
  logic [CTX_PER_SLICE-1:0]                  pick_pool;
  logic [CTX_PER_SLICE-1:0]                  pick;
  logic [CW-1:0]                             pick_index;
  logic [LW-1:0]                             pick_row;
  logic                                      lower_pick;
  logic [CW-1:0]                             last_index;
  logic                                      candidate_valid;
  logic [7:0]                                candidate_slot;
  logic [CW-1:0]                             candidate_index;
  logic [CTX_PER_SLICE-1:0]                  release_context;
  logic [W-1:0]                              release_row;
  logic [W-1:0]                              set_row;
  logic [CTX_PER_SLICE-1:0]                  set_context;
  logic [31:0]                               released_selected;
  logic [63:0]                               base_selected;
  logic [W-1:0]                              candidate_ready;
  logic [LW-1:0]                             candidate_row;

  // ------------------------------------------------------------------------
  // Ready run from each head
  // ------------------------------------------------------------------------

  for (genvar c = 0; c < CTX_PER_SLICE; c++) begin : g_run
    logic [LW-1:0] head_row;

    assign head_row = head[c][LW-1:0];

    for (genvar j = 0; j < RUN_DEPTH; j++) begin : g_depth
      assign run[c][j] = ready[c][LW'(head_row + LW'(j))];
    end

    assign run_length[c] = enabled[c] ? 3'(run[c][0]) + 3'(&run[c][1:0]) + 3'(&run[c][2:0]) + 3'(&run[c][3:0]) : 3'd0;
  end

  always_comb begin
    run_total = '0;
    for (int c = 0; c < CTX_PER_SLICE; c++) begin
      run_total = run_total + 7'(run_length[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_request <= 3'd0;
    end else begin
      rel_request <= (run_total > 7'd7) ? 3'd7 : run_total[2:0];
    end
  end

  // ------------------------------------------------------------------------
  // Release candidate
  // ------------------------------------------------------------------------

  // round robin, starting after the last released context
  for (genvar c = 0; c < CTX_PER_SLICE; c++) begin : g_offer
    assign offer[c] = enabled[c] && run[c][0];
  end

  assign after_last  = {CTX_PER_SLICE{1'b1}} << last_index << 1;
  assign offer_after = offer & after_last;
  assign pick_pool   = (|offer_after) ? offer_after : offer;

  always_comb begin
    lower_pick = 1'b0;
    pick_index = '0;
    for (int c = 0; c < CTX_PER_SLICE; c++) begin
      pick[c]    = pick_pool[c] && !lower_pick;
      lower_pick = lower_pick || pick_pool[c];
      if (pick[c]) begin
        pick_index = CW'(c);
      end
    end
  end

  // The candidate loaded at the edge that ends a grant cycle is pre-release
  // state. It is never used, because the top never grants twice in a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |(pick & ~change);
    end
  end

  assign pick_row = LW'(head[pick_index]);

  always_ff @(posedge clk) begin
    candidate_slot <= {pick_index, pick_row};
  end

  assign candidate_index = candidate_slot[7:LW];

  assign release_fire = rel_grant && candidate_valid;
  assign empty_grant  = rel_grant && !candidate_valid;
  assign release_slot = candidate_slot;

  // host address of the candidate, base + 64 * released
  assign released_selected = released[candidate_index];
  assign base_selected     = base[candidate_index];
  assign release_address   = {base_selected[63:6] + 58'(released_selected), base_selected[5:0]};

  // ------------------------------------------------------------------------
  // Release count and round-robin pointer
  // ------------------------------------------------------------------------

  assign release_context = {CTX_PER_SLICE{release_fire}} & (CTX_PER_SLICE'(1) << candidate_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released   <= '0;
      last_index <= '0;
    end else begin
      for (int c = 0; c < CTX_PER_SLICE; c++) begin
        if (binding[c]) begin
          released[c] <= 32'd0;
        end else if (release_context[c]) begin
          released[c] <= released_selected + 32'd1;
        end
      end
      if (release_fire) begin
        last_index <= candidate_index;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ready bitmap
  // ------------------------------------------------------------------------

  assign set_row     = W'(1) << ready_slot[LW-1:0];
  assign set_context = {CTX_PER_SLICE{ready_set}} & (CTX_PER_SLICE'(1) << ready_slot[7:LW]);
  assign release_row = W'(1) << candidate_slot[LW-1:0];

  // The clear by an enable or disable wins over a write finishing at the same
  // edge, which discards a line of the old binding. No reset, as for seen.
  for (genvar c = 0; c < CTX_PER_SLICE; c++) begin : g_ready
    always_ff @(posedge clk) begin
      if (change[c]) begin
        ready[c] <= '0;
      end else begin
        ready[c] <= (ready[c] | (set_context[c] ? set_row : '0)) & ~(release_context[c] ? release_row : '0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  // A head advances only over its own ready line.
  assign candidate_ready = ready[candidate_index];
  assign candidate_row   = LW'(head[candidate_index]);

  // Checks start once reset has been low for four cycles in a row. Gate-level
  // runs begin from a random state, and the reset pipeline ahead of this
  // module holds random values for up to three cycles.
  logic [2:0] reset_run = 3'd0;
  logic       checking  = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_run <= 3'd0;
    end else if (reset_run != 3'd4) begin
      reset_run <= reset_run + 3'd1;
    end
    if (reset_run == 3'd4) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking && release_fire) begin
      head_line_ready: assert (candidate_ready[candidate_slot[LW-1:0]] && candidate_row == candidate_slot[LW-1:0]);
    end
  end

endmodule
