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
  localparam logic [4:0] PATIENCE = 5'd31;

  logic [7:0]          eligible_q;
  logic [7:0][2:0]     request_q;
  logic [7:0]          members_q;
  logic [7:0]          pointer_q;
  logic                fair_q;
  logic [7:0]          rotate_q;
  logic [7:0]          rotate_fair_q;
  logic [4:0]          passed_q;
  logic [3:0]          credit_q;
  logic [7:0]          grant_centre_q;
  logic [7:0]          grant_q;
  logic [DEPTH:1]      marker_valid_q;
  logic [DEPTH:1][2:0] marker_slice_q;
  logic [DEPTH:1]      marker_old_q;
  logic [7:0]          grant_last_q;

  logic [7:0][1:0]     inflight;
  logic [7:0]          eligible_next;
  logic [7:0][2:0]     granted;
  logic [7:0][2:0]     depth;
  logic [7:0][7:0]     deeper;
  logic [7:0]          deepest;
  logic [7:0]          second;
  logic [7:0]          deepest_next;
  logic [7:0]          second_next;
  logic                several;
  logic [4:0]          passed_next;
  logic                fair_next;
  logic [7:0]          rotate_next;
  logic [7:0]          rotate_fair_next;
  logic [7:0]          chosen;
  logic [7:0]          members_next;
  logic [7:0]          pointer_next;
  logic [7:0]          pick;
  logic [2:0]          pick_slice;
  logic                pick_any;
  logic                slot_empty;
  logic [3:0]          credit_next;

  // Round robin: the lowest member at or above the pointer, else the lowest
  // member. Both searches run in parallel on a prefix OR of three levels.
  function automatic logic [7:0] first_after(input logic [7:0] members, input logic [7:0] pointer);
    logic [7:0] upper;
    logic [7:0] upper_below;
    logic [7:0] members_below;
    upper         = members & pointer;
    upper_below   = below(upper);
    members_below = below(members);
    return (upper_below[7] | upper[7]) ? upper & ~upper_below : members & ~members_below;
  endfunction

  // bit i is the OR of bits 0 to i-1
  function automatic logic [7:0] below(input logic [7:0] bits);
    logic [7:0] span2;
    logic [7:0] span4;
    logic [7:0] span8;
    span2 = bits | {bits[6:0], 1'b0};
    span4 = span2 | {span2[5:0], 2'b0};
    span8 = span4 | {span4[3:0], 4'b0};
    return {span8[6:0], 1'b0};
  endfunction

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
    end
  end

  // A slice picked in this cycle is not eligible in the next. The bit is
  // cleared from the pick itself: a register of the last pick would be
  // merged with the grant registers, which sit beside the far slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
      request_q  <= '0;
    end else begin
      eligible_q <= eligible_next & ~pick;
      request_q  <= rel_request;
    end
  end

  // Depth of each slice, its count less its grants in flight, one cycle
  // older than the eligibility. request_q lags rel_request by one cycle, so
  // one more marker counts (west 1 to 3, east 1 to 4). The slice picked in
  // this cycle is left in, one line too deep. It is not eligible in the next
  // cycle, and the pick then falls to the second set.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      granted[s] = 3'(marker_valid_q[1] & (marker_slice_q[1] == 3'(s)))
                 + 3'(marker_valid_q[2] & (marker_slice_q[2] == 3'(s)))
                 + 3'(marker_valid_q[3] & (marker_slice_q[3] == 3'(s)));
      if (EAST[s]) begin
        granted[s] = granted[s] + 3'(marker_valid_q[4] & (marker_slice_q[4] == 3'(s)));
      end
      depth[s] = request_q[s] > granted[s] ? request_q[s] - granted[s] : 3'd0;
    end
  end

  // Deepest slices, which no slice exceeds, and the second set, which only
  // the deepest exceed. The compares run in parallel, pair by pair.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 8; t++) begin
        deeper[s][t] = depth[t] > depth[s];
      end
    end

    for (int s = 0; s < 8; s++) begin
      deepest[s] = depth[s] != 3'd0 && deeper[s] == 8'd0;
    end

    for (int s = 0; s < 8; s++) begin
      second[s] = depth[s] != 3'd0 && !deepest[s] && (deeper[s] & ~deepest) == 8'd0;
    end
  end

  // The eligible slice holding the most lines is picked, round-robin among
  // equals. A round robin that ignores the depth gives a slice carrying a
  // larger share of the lines too few picks, until it is the only eligible
  // slice and the host port idles in every other cycle. After PATIENCE
  // picks in a row that passed over an eligible slice, the pick goes round
  // all eligible slices from a pointer of its own, so that no slice waits
  // without bound. The same fair round robin takes the cycles in which
  // neither depth set holds an eligible slice.
  //
  // The set to pick from and its pointer are chosen a cycle ahead, from
  // this cycle's pick, so that the pick itself is one round robin on two
  // registers. The choice reads the depths alone, and the late eligibility
  // only masks the chosen set. Without a disable, a slice with a depth is
  // eligible in the next cycle unless picked in this one, because its count
  // falls by at most the release that the depth already subtracts.
  assign deepest_next = deepest & ~pick;
  assign second_next  = second & ~pick;
  assign several      = (eligible_q & (eligible_q - 8'd1)) != 8'd0;
  assign passed_next  = !pick_any ? passed_q : (!fair_q && several) ? passed_q + 5'd1 : 5'd0;
  assign fair_next    = (passed_next == PATIENCE) | ((deepest_next == 8'd0) & (second_next == 8'd0));

  assign rotate_next      = pick_any ? ~(pick | (pick - 8'd1)) : rotate_q;
  assign rotate_fair_next = pick_any && fair_q ? ~(pick | (pick - 8'd1)) : rotate_fair_q;

  assign chosen       = fair_next ? 8'hff : deepest_next != 8'd0 ? deepest_next : second_next;
  assign members_next = chosen & eligible_next & ~pick;
  assign pointer_next = fair_next ? rotate_fair_next : rotate_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_q      <= '0;
      fair_q        <= 1'b1;
      rotate_q      <= 8'hff;
      rotate_fair_q <= 8'hff;
      members_q     <= '0;
      pointer_q     <= 8'hff;
    end else begin
      passed_q      <= passed_next;
      fair_q        <= fair_next;
      rotate_q      <= rotate_next;
      rotate_fair_q <= rotate_fair_next;
      members_q     <= members_next;
      pointer_q     <= pointer_next;
    end
  end

  assign pick_any = (members_q != 8'd0) & (credit_q != 4'd0);
  assign pick     = first_after(members_q, pointer_q) & {8{credit_q != 4'd0}};

  always_comb begin
    pick_slice = 3'd0;
    for (int s = 0; s < 8; s++) begin
      pick_slice = pick_slice | (3'(s) & {3{pick[s]}});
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

  // An eligible slice is passed over by at most 31 picks before each pick
  // of the fair round robin, and by at most seven of those.
  logic [7:0][8:0] passed_over = '0;
  logic            wait_bounded;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n || !eligible_q[s] || pick[s]) begin
        passed_over[s] <= 9'd0;
      end else if (pick_any) begin
        passed_over[s] <= passed_over[s] + 9'd1;
      end
    end
  end

  always_comb begin
    wait_bounded = 1'b1;
    for (int s = 0; s < 8; s++) begin
      wait_bounded &= passed_over[s] <= 9'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      a_credit_range: assert (credit_q <= CREDITS);
      a_credit_taken: assert (!(pick_any && credit_q == 4'd0));
      a_grant_spaced: assert ((rel_grant & grant_last_q) == 8'd0);
      a_patience:     assert (passed_q <= PATIENCE);
      a_wait_bound:   assert (wait_bounded);
      a_centre_slot:  assert (!centre_arrived || (marker_valid_q[DEPTH-1] && !EAST[marker_slice_q[DEPTH-1]]));
      a_east_slot:    assert (!line_arrived || marker_valid_q[DEPTH]);
    end
  end

endmodule
