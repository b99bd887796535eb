// ----------------------------------------------------------------------------
// rob_slice_context.sv  context table, window test and seen bitmap
// ----------------------------------------------------------------------------

module rob_slice_context #(
  parameter int CTX_PER_SLICE = rob_pkg::CTX_PER_SLICE
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // register writes
  input  logic [CTX_PER_SLICE-1:0]        ctrl_write,
  input  logic [CTX_PER_SLICE-1:0]        group_write,
  input  logic [CTX_PER_SLICE-1:0]        start_write,
  input  logic [CTX_PER_SLICE-1:0]        base_low_write,
  input  logic [CTX_PER_SLICE-1:0]        base_high_write,
  input  logic [31:0]                     write_data,

  // segment at the FIFO head
  input  logic                            seg_take,
  input  logic [15:0]                     seg_group,
  input  logic [23:0]                     seg_seq,
  output logic                            seg_accept,
  output logic [7:0]                      seg_slot,

  // release of the candidate line
  input  logic                            release_fire,
  input  logic [7:0]                      release_slot,

  // context state
  output logic [CTX_PER_SLICE-1:0]        enabled,
  output logic [CTX_PER_SLICE-1:0][15:0]  group,
  output logic [CTX_PER_SLICE-1:0][23:0]  start,
  output logic [CTX_PER_SLICE-1:0][63:0]  base,
  output logic [CTX_PER_SLICE-1:0][23:0]  head,
  output logic [CTX_PER_SLICE-1:0]        change,
  output logic [CTX_PER_SLICE-1:0]        binding,

  // drop and accept events
  output logic                            count_accepted,
  output logic                            count_duplicate,
  output logic                            count_late,
  output logic                            count_out_of_window,
  output logic                            count_unbound
);

  localparam int W  = rob_pkg::LINES / CTX_PER_SLICE;
  localparam int LW = (W == 64) ? 6 : (W == 32) ? 5 : 4;
  localparam int CW = 8 - LW;

  logic [CTX_PER_SLICE-1:0][W-1:0]   seen;
  logic [CTX_PER_SLICE-1:0]          match;
  logic [CTX_PER_SLICE-1:0]          first;
  logic [CTX_PER_SLICE-1:0]          in_window;
  logic [CTX_PER_SLICE-1:0]          late;
  logic [CTX_PER_SLICE-1:0]          seen_hit;
  logic [CTX_PER_SLICE-1:0]          accept_hit;
  logic [CTX_PER_SLICE-1:0]          set_context;
  logic [CTX_PER_SLICE-1:0]          release_context;
  logic [W-1:0]                      seq_row;
  logic [W-1:0]                      release_row;
  logic [CW-1:0]                     match_index;
  logic                              lower_match;
  logic [23:0]                       head_next;

  // ------------------------------------------------------------------------
  // Test-and-set
  // ------------------------------------------------------------------------

  // Every context is tested in parallel and the first match selected
  // afterwards, so the subtractors start straight from the FIFO head.
  for (genvar c = 0; c < CTX_PER_SLICE; c++) begin : g_test
    logic [23:0] distance;

    assign distance     = seg_seq - head[c];
    assign match[c]     = enabled[c] && group[c] == seg_group;
    assign in_window[c] = distance < 24'(W);
    assign late[c]      = distance[23];
    assign seen_hit[c]  = seen[c][seg_seq[LW-1:0]];
  end

  // lowest matching context
  always_comb begin
    lower_match = 1'b0;
    match_index = '0;
    for (int c = 0; c < CTX_PER_SLICE; c++) begin
      first[c]    = match[c] && !lower_match;
      lower_match = lower_match || match[c];
      if (first[c]) begin
        match_index = CW'(c);
      end
    end
  end

  assign accept_hit = first & in_window & ~seen_hit;
  assign set_context = {CTX_PER_SLICE{seg_take}} & accept_hit & ~change;

  assign seg_accept = |set_context;
  assign seg_slot   = {match_index, seg_seq[LW-1:0]};

  // outcome events
  assign count_accepted      = seg_accept;
  assign count_duplicate     = seg_take && |(first & in_window & seen_hit);
  assign count_late          = seg_take && |(first & late);
  assign count_out_of_window = seg_take && |(first & ~in_window & ~late);
  assign count_unbound       = seg_take && (!(|match) || |(accept_hit & change));

  // ------------------------------------------------------------------------
  // Seen bitmap
  // ------------------------------------------------------------------------

  assign seq_row         = W'(1) << seg_seq[LW-1:0];
  assign release_row     = W'(1) << release_slot[LW-1:0];
  assign release_context = {CTX_PER_SLICE{release_fire}} & (CTX_PER_SLICE'(1) << release_slot[7:LW]);

  // No reset: a context's bits are cleared when it is enabled.
  for (genvar c = 0; c < CTX_PER_SLICE; c++) begin : g_seen
    always_ff @(posedge clk) begin
      if (change[c]) begin
        seen[c] <= '0;
      end else begin
        seen[c] <= (seen[c] | (set_context[c] ? seq_row : '0)) & ~(release_context[c] ? release_row : '0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Context registers
  // ------------------------------------------------------------------------

  assign change  = ctrl_write & (enabled ^ {CTX_PER_SLICE{write_data[0]}});
  assign binding = change & {CTX_PER_SLICE{write_data[0]}};

  assign head_next = head[release_slot[7:LW]] + 24'd1;

  for (genvar c = 0; c < CTX_PER_SLICE; c++) begin : g_context
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enabled[c] <= 1'b0;
        group[c]   <= '0;
        start[c]   <= '0;
        base[c]    <= '0;
        head[c]    <= '0;
      end else begin
        if (ctrl_write[c]) begin
          enabled[c] <= write_data[0];
        end

        // binding registers are written only while disabled
        if (group_write[c] && !enabled[c]) begin
          group[c] <= write_data[15:0];
        end
        if (start_write[c] && !enabled[c]) begin
          start[c] <= write_data[23:0];
        end
        if (base_low_write[c] && !enabled[c]) begin
          base[c][31:0] <= write_data;
        end
        if (base_high_write[c] && !enabled[c]) begin
          base[c][63:32] <= write_data;
        end

        if (binding[c]) begin
          head[c] <= start[c];
        end else if (release_context[c]) begin
          head[c] <= head_next;
        end
      end
    end
  end

endmodule
