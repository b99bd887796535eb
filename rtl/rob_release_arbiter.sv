// ----------------------------------------------------------------------------
// rob_release_arbiter.sv  release pick, host credit and slot markers
// ----------------------------------------------------------------------------

module rob_release_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // slices
  input  logic [7:0][2:0] rel_request,
  output logic [7:0]      rel_grant,

  // merge chain and host port
  input  logic            centre_arrived,
  input  logic            line_arrived,
  input  logic            host_accept,
  output logic            slot_old,

  // drain status
  input  logic            mark_event,
  output logic            drain_pipe
);

  // slices 2, 3, 6 and 7 sit east of the centre
  localparam logic [7:0] EAST    = 8'b1100_1100;
  localparam logic [3:0] CREDITS = 4'(rob_pkg::HOST_SLOTS);
  localparam int         DEPTH   = 5;
  localparam logic [3:0] PATIENCE = 4'd15;

  logic [7:0]          eligible_q;
  logic [7:0]          backlog_q;
  logic [7:0]          rotate_q;
  logic [7:0]          rotate_light_q;
  logic [3:0]          passed_q;
  logic [3:0]          credit_q;
  logic [7:0]          grant_centre_q;
  logic [7:0]          grant_q;
  logic [DEPTH:1]      marker_valid_q;
  logic [DEPTH:1][2:0] marker_slice_q;
  logic [DEPTH:1]      marker_old_q;
  logic [7:0]          grant_last_q;

  logic [7:0][1:0]     inflight;
  logic [7:0]          eligible_next;
  logic [7:0]          backlog_next;
  logic [7:0]          light;
  logic                from_backlog;
  logic [7:0]          backlog_masked;
  logic [7:0]          backlog_candidates;
  logic [7:0]          light_masked;
  logic [7:0]          light_candidates;
  logic [7:0]          pick;
  logic [2:0]          pick_slice;
  logic                pick_any;
  logic                slot_empty;
  logic [3:0]          credit_next;

  // Eligibility for the next cycle, registered so that the pick reads
  // registered bits only. Besides this cycle's pick, the picks that the
  // count arriving from a slice does not reflect yet are those of the last
  // two cycles (west, at most one) or three (east, at most two), counted
  // from the slot markers by slice number. The compare is decoded by that
  // count, because the request arrives late from the far slices.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      inflight[s] = 2'(marker_valid_q[1] & (marker_slice_q[1] == 3'(s)))
                  + 2'(marker_valid_q[2] & (marker_slice_q[2] == 3'(s)));
      if (EAST[s]) begin
        inflight[s] = inflight[s] + 2'(marker_valid_q[3] & (marker_slice_q[3] == 3'(s)));
      end
      eligible_next[s] = inflight[s] == 2'd0 ? rel_request[s] != 3'd0
                       : inflight[s] == 2'd1 ? rel_request[s][2] | rel_request[s][1]
                       :                       rel_request[s][2] | (rel_request[s][1] & rel_request[s][0]);
      backlog_next[s]  = inflight[s] == 2'd0 ? rel_request[s][2] | rel_request[s][1]
                       : inflight[s] == 2'd1 ? rel_request[s][2] | (rel_request[s][1] & rel_request[s][0])
                       :                       rel_request[s][2];
    end
  end

  // A slice picked in this cycle is not eligible in the next. The bit is
  // cleared from the pick itself: a register of the last pick would be
  // merged with the grant registers, which sit beside the far slices.
  // backlog_q marks the eligible slices with two or more lines beyond their
  // grants in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
      backlog_q  <= '0;
    end else begin
      eligible_q <= eligible_next & ~pick;
      backlog_q  <= backlog_next & ~pick;
    end
  end

  // Slices with a backlog are picked first. A plain round robin gives a slice
  // that carries a larger share of the lines no more picks than the others,
  // so its backlog grows until it is the only eligible slice, and it is then
  // granted in every other cycle only. After PATIENCE backlog picks in a row
  // while another slice waited, one of the waiting slices is picked, so that
  // no slice waits without bound. Each group has its own round robin, and
  // both run in parallel so that the group select adds one multiplexer only.
  assign light        = eligible_q & ~backlog_q;
  assign from_backlog = (backlog_q != 8'd0) & ((light == 8'd0) | (passed_q != PATIENCE));

  assign backlog_masked     = backlog_q & rotate_q;
  assign backlog_candidates = (backlog_masked != 8'd0) ? backlog_masked : backlog_q;
  assign light_masked       = light & rotate_light_q;
  assign light_candidates   = (light_masked != 8'd0) ? light_masked : light;

  assign pick_any = (eligible_q != 8'd0) & (credit_q != 4'd0);
  assign pick     = (from_backlog ? backlog_candidates & (~backlog_candidates + 8'd1)
                                  : light_candidates & (~light_candidates + 8'd1)) & {8{pick_any}};

  always_comb begin
    pick_slice = 3'd0;
    for (int s = 0; s < 8; s++) begin
      pick_slice = pick_slice | (3'(s) & {3{pick[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_q       <= 8'hff;
      rotate_light_q <= 8'hff;
      passed_q       <= '0;
    end else if (pick_any) begin
      rotate_q <= ~(pick | (pick - 8'd1));
      if (!from_backlog) begin
        rotate_light_q <= ~(pick | (pick - 8'd1));
      end
      passed_q <= (from_backlog && light != 8'd0) ? passed_q + 4'd1 : 4'd0;
    end
  end

  // Grant registers. A west pick loads the register beside its slice. An
  // east pick passes the centre register first, which keeps the six-edge
  // schedule equal for both halves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_centre_q <= '0;
      grant_q        <= '0;
    end else begin
      grant_centre_q <= pick & EAST;
      grant_q        <= (pick & ~EAST) | grant_centre_q;
    end
  end

  assign rel_grant = grant_q;

  // slot markers, one per pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_valid_q <= '0;
      marker_old_q   <= '0;
    end else begin
      marker_valid_q <= {marker_valid_q[DEPTH-1:1], pick_any};
      marker_old_q   <= {marker_valid_q[DEPTH-1:1] & (marker_old_q[DEPTH-1:1] | {(DEPTH-1){mark_event}}), 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    marker_slice_q <= {marker_slice_q[DEPTH-1:1], pick_slice};
  end

  assign slot_empty = marker_valid_q[DEPTH] & ~line_arrived;
  assign slot_old   = marker_old_q[DEPTH] | mark_event;
  assign drain_pipe = |marker_old_q;

  // host credit, returned on acceptance and on an empty slot
  assign credit_next = credit_q - {3'd0, pick_any} + {3'd0, host_accept} + {3'd0, slot_empty};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDITS;
    end else begin
      credit_q <= credit_next;
    end
  end

  // schedule checks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_last_q <= '0;
    end else begin
      grant_last_q <= rel_grant;
    end
  end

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
    if (rst_n && checking) begin
      a_credit_range: assert (credit_q <= CREDITS);
      a_credit_taken: assert (!(pick_any && credit_q == 4'd0));
      a_grant_spaced: assert ((rel_grant & grant_last_q) == 8'd0);
      a_backlog_held: assert ((backlog_q & ~eligible_q) == 8'd0);
      a_patience:     assert (passed_q <= PATIENCE);
      a_centre_slot:  assert (!centre_arrived || (marker_valid_q[DEPTH-1] && !EAST[marker_slice_q[DEPTH-1]]));
      a_east_slot:    assert (!line_arrived || marker_valid_q[DEPTH]);
    end
  end

endmodule
