// ----------------------------------------------------------------------------
// rob_ingress_gather.sv  repair beat gather and drop counters
// ----------------------------------------------------------------------------

module rob_ingress_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // repair skid head
  input  logic         beat_valid,
  input  logic         beat_second,
  input  logic [63:0]  beat_hdr,
  input  logic [255:0] beat_data,
  output logic         beat_pop,

  // formed line
  output logic         line_ready,
  output logic         line_valid,
  output logic [2:0]   line_slice,
  output logic [63:0]  line_hdr,
  output logic [511:0] line_data,
  input  logic         line_taken,

  output logic [31:0]  beat0_drops,
  output logic [31:0]  beat1_drops
);

  logic         held_valid_q;
  logic [63:0]  held_hdr_q;
  logic [255:0] held_data_q;
  logic [2:0]   held_slice_q;
  logic [31:0]  beat0_drops_q;
  logic [31:0]  beat1_drops_q;
  logic         beat0_drop_q;
  logic         beat1_drop_q;

  logic         first_beat;
  logic         second_beat;
  logic         matched;
  logic         stray;
  logic         held_clk;

  // beat classification
  assign first_beat  = beat_valid & ~beat_second;
  assign second_beat = beat_valid & beat_second;
  assign matched     = held_valid_q & (beat_hdr == held_hdr_q);
  assign stray       = second_beat & ~matched;

  // First beats and stray second beats leave the skid head at once. A formed
  // line stays there until the arbiter takes it.
  assign beat_pop = first_beat | stray | line_taken;

  // held first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else if (first_beat) begin
      held_valid_q <= 1'b1;
    end else if (line_taken) begin
      held_valid_q <= 1'b0;
    end
  end

  rob_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_hdr_q   <= beat_hdr;
    held_data_q  <= beat_data;
    held_slice_q <= rob_pkg::slice_of(rob_pkg::hdr_group(beat_hdr));
  end

  // formed line
  assign line_ready = second_beat & held_valid_q;
  assign line_valid = second_beat & matched;
  assign line_slice = held_slice_q;
  assign line_hdr   = held_hdr_q;
  assign line_data  = {beat_data, held_data_q};

  // Drops are registered before they are counted, which keeps the header
  // compare and the 32-bit increment out of one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_drop_q <= 1'b0;
      beat1_drop_q <= 1'b0;
    end else begin
      beat0_drop_q <= first_beat & held_valid_q;
      beat1_drop_q <= stray;
    end
  end

  // drop counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_drops_q <= 32'd0;
      beat1_drops_q <= 32'd0;
    end else begin
      if (beat0_drop_q) begin
        beat0_drops_q <= beat0_drops_q + 32'd1;
      end
      if (beat1_drop_q) begin
        beat1_drops_q <= beat1_drops_q + 32'd1;
      end
    end
  end

  assign beat0_drops = beat0_drops_q;
  assign beat1_drops = beat1_drops_q;

endmodule
