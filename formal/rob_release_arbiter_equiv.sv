// ----------------------------------------------------------------------------
// rob_release_arbiter_equiv.sv  release arbiter miter against its reference
// ----------------------------------------------------------------------------

module rob_release_arbiter_equiv (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0][2:0] rel_request,
  input  logic            centre_arrived,
  input  logic            line_arrived,
  input  logic            host_accept,
  input  logic            mark_event
);

  logic [7:0] ref_grant;
  logic [7:0] dut_grant;
  logic       ref_slot_old;
  logic       dut_slot_old;
  logic       ref_drain_pipe;
  logic       dut_drain_pipe;

  rob_release_arbiter_ref u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .rel_request    (rel_request),
    .rel_grant      (ref_grant),
    .centre_arrived (centre_arrived),
    .line_arrived   (line_arrived),
    .host_accept    (host_accept),
    .slot_old       (ref_slot_old),
    .mark_event     (mark_event),
    .drain_pipe     (ref_drain_pipe)
  );

  rob_release_arbiter u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rel_request    (rel_request),
    .rel_grant      (dut_grant),
    .centre_arrived (centre_arrived),
    .line_arrived   (line_arrived),
    .host_accept    (host_accept),
    .slot_old       (dut_slot_old),
    .mark_event     (mark_event),
    .drain_pipe     (dut_drain_pipe)
  );

  // reset in the first cycle
  logic first_cycle = 1'b1;
  logic reset_seen  = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      m_reset_first: assume (!rst_n);
    end
  end

  // outputs
  always_comb begin
    if (reset_seen) begin
      a_rel_grant:  assert (dut_grant == ref_grant);
      a_slot_old:   assert (dut_slot_old == ref_slot_old);
      a_drain_pipe: assert (dut_drain_pipe == ref_drain_pipe);
    end
  end

  // Internal state is compared as well, read by hierarchical reference. The
  // outputs alone do not make the induction close at any depth, because a
  // credit or rotation that differs stays hidden while no slice requests.
  logic [5:1] marker_slice_equal;

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      marker_slice_equal[k] = !u_ref.marker_valid_q[k] || u_dut.marker_slice_q[k] == u_ref.marker_slice_q[k];
    end
  end

  always_comb begin
    if (reset_seen) begin
      a_state_eligible:     assert (u_dut.eligible_q == u_ref.eligible);
      a_state_request:      assert (u_dut.request_q == u_ref.request_q);
      a_state_members:      assert (u_dut.members_q == u_ref.pool);
      a_state_pointer:      assert (u_dut.pointer_q == u_ref.pointer);
      a_state_fair:         assert (u_dut.fair_q == u_ref.take_fair);
      a_state_rotate_fair:  assert (u_dut.rotate_fair_q == u_ref.rotate_fair_q);
      a_state_passed:       assert (u_dut.passed_q == u_ref.passed_q);
      a_state_credit:       assert (u_dut.credit_q == u_ref.credit_q);
      a_state_rotate:       assert (u_dut.rotate_q == u_ref.rotate_q);
      a_state_grant_centre: assert (u_dut.grant_centre_q == u_ref.grant_centre_q);
      a_state_marker_valid: assert (u_dut.marker_valid_q == u_ref.marker_valid_q);
      a_state_marker_old:   assert (u_dut.marker_old_q == u_ref.marker_old_q);
      a_state_marker_slice: assert (&marker_slice_equal);
    end
  end

endmodule
