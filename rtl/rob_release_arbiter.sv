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

  logic [7:0][2:0]   request_q;
  logic [7:0]        history_q [4];
  logic [7:0]        rotate_q;
  logic [3:0]        credit_q;
  logic [7:0]        grant_centre_q;
  logic [7:0]        grant_q;
  logic [DEPTH:1]    marker_valid_q;
  logic [DEPTH:1]    marker_old_q;
  logic [DEPTH:1]    marker_west_q;
  logic [7:0]        grant_last_q;

  logic [7:0][2:0]   inflight;
  logic [7:0]        eligible;
  logic [7:0]        masked;
  logic [7:0]        candidates;
  logic [7:0]        pick;
  logic              pick_any;
  logic              slot_empty;
  logic [3:0]        credit_next;

  // centre request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= rel_request;
    end
  end

  // Picks still in flight are those the centre request does not reflect yet:
  // three cycles for a west slice and four for an east slice.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      inflight[s] = 3'(history_q[0][s]) + 3'(history_q[1][s]) + 3'(history_q[2][s]) + 3'(history_q[3][s] & EAST[s]);
      eligible[s] = (request_q[s] > inflight[s]) & ~history_q[0][s];
    end
  end

  // round robin from the slice after the last pick
  assign masked     = eligible & rotate_q;
  assign candidates = (masked != 8'd0) ? masked : eligible;
  assign pick_any   = (candidates != 8'd0) & (credit_q != 4'd0);
  assign pick       = (candidates & (~candidates + 8'd1)) & {8{pick_any}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_q     <= 8'hff;
      history_q[0] <= '0;
      history_q[1] <= '0;
      history_q[2] <= '0;
      history_q[3] <= '0;
    end else begin
      if (pick_any) begin
        rotate_q <= ~(pick | (pick - 8'd1));
      end
      history_q[0] <= pick;
      history_q[1] <= history_q[0];
      history_q[2] <= history_q[1];
      history_q[3] <= history_q[2];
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
      marker_west_q <= '0;
      grant_last_q  <= '0;
    end else begin
      marker_west_q <= {marker_west_q[DEPTH-1:1], |(pick & ~EAST)};
      grant_last_q  <= rel_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_credit_range: assert (credit_q <= CREDITS);
      a_credit_taken: assert (!(pick_any && credit_q == 4'd0));
      a_grant_spaced: assert ((rel_grant & grant_last_q) == 8'd0);
      a_centre_slot:  assert (!centre_arrived || (marker_valid_q[DEPTH-1] && marker_west_q[DEPTH-1]));
      a_east_slot:    assert (!line_arrived || marker_valid_q[DEPTH]);
    end
  end

endmodule
