// ----------------------------------------------------------------------------
// rob_host_port.sv  host output register and skid FIFO
// ----------------------------------------------------------------------------

module rob_host_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open_next,
  input  logic         scan_en,

  // east merge register
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_addr,
  input  logic [31:0]  in_meta,
  input  logic         in_old,

  input  logic         mark_event,

  output logic         host_valid,
  input  logic         host_ready,
  output logic [511:0] host_data,
  output logic [63:0]  host_addr,
  output logic [31:0]  host_meta,

  output logic         accepted,
  output logic         drain_host
);

  localparam int ENTRIES = rob_pkg::HOST_SLOTS - 1;
  localparam int LINE    = 512 + 64 + 32;

  logic                       out_valid_q;
  logic                       accepted_q;
  logic                       out_old_q;
  logic [LINE-1:0]            out_line_q;
  logic [ENTRIES-1:0]         fifo_valid_q;
  logic [ENTRIES-1:0]         fifo_old_q;
  logic [ENTRIES-1:0][LINE-1:0] fifo_line;
  logic [2:0]                 read_q;
  logic [2:0]                 write_q;

  logic [LINE-1:0]            in_line;
  logic                       accept;
  logic                       out_free;
  logic                       fifo_empty;
  logic                       fifo_full;
  logic                       take_fifo;
  logic                       take_in;
  logic                       push;
  logic [ENTRIES-1:0]         entry_clk;

  assign in_line = {in_data, in_addr, in_meta};

  // transfer decisions
  assign accept     = out_valid_q & host_ready;
  assign out_free   = ~out_valid_q | host_ready;
  assign fifo_empty = fifo_valid_q == '0;
  assign fifo_full  = &fifo_valid_q;
  assign take_fifo  = out_free & ~fifo_empty;
  assign take_in    = out_free & fifo_empty & in_valid;
  assign push       = in_valid & ~(out_free & fifo_empty);

  // Acceptance is registered before it leaves the east end. host_ready
  // arrives late, and the credit counter and HOST_LINES sit at the centre.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= accept;
    end
  end

  // output register state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_old_q   <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= open_next & (take_fifo | take_in);
      out_old_q   <= take_fifo ? (fifo_old_q[read_q] | mark_event) : (take_in & in_old);
    end else begin
      out_valid_q <= open_next;
      out_old_q   <= out_old_q | mark_event;
    end
  end

  // Output register line, loads whenever it is free. Its enable comes from
  // host_ready, so the register takes a hold multiplexer on the free-running
  // clock: a clock gate for it is clocked about 230 ps ahead of its 608
  // flops, and its enable was 99 ps short in the top clock tree run.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_line_q <= fifo_empty ? in_line : fifo_line[read_q];
    end
  end

  // skid FIFO state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_valid_q <= '0;
      fifo_old_q   <= '0;
      read_q       <= 3'd0;
      write_q      <= 3'd0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (push && write_q == 3'(i)) begin
          fifo_valid_q[i] <= 1'b1;
          fifo_old_q[i]   <= in_old;
        end else if (take_fifo && read_q == 3'(i)) begin
          fifo_valid_q[i] <= 1'b0;
          fifo_old_q[i]   <= 1'b0;
        end else begin
          fifo_old_q[i]   <= fifo_old_q[i] | (mark_event & fifo_valid_q[i]);
        end
      end
      if (take_fifo) begin
        read_q <= read_q + 3'd1;
      end
      if (push) begin
        write_q <= write_q + 3'd1;
      end
    end
  end

  // skid FIFO entries. The entry at the write pointer takes every arriving
  // line, whether or not it is pushed: that entry holds no line unless the
  // FIFO is full, and a full FIFO takes a line only in a cycle in which its
  // head leaves (checked by a_fifo_overflow), when the old head is read out
  // at the same edge. A line that bypasses to the output register leaves
  // the entry written but not valid. The enable so comes from registers
  // only, not from host_ready (top clock tree run: the enable was 164 ps
  // short from host_ready through six levels of logic).
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    rob_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (in_valid & (write_q == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [LINE-1:0] line_q;

    always_ff @(posedge entry_clk[i]) begin
      line_q <= in_line;
    end

    assign fifo_line[i] = line_q;
  end

  assign host_valid = out_valid_q;
  assign host_data  = out_line_q[LINE-1:96];
  assign host_addr  = out_line_q[95:32];
  assign host_meta  = out_line_q[31:0];
  assign drain_host = out_old_q | (|fifo_old_q);

  // port checks
  logic held_q;
  logic bypass_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q   <= 1'b0;
      bypass_q <= 1'b0;
    end else begin
      held_q   <= out_valid_q & ~host_ready & open_next;
      bypass_q <= take_in & open_next;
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
      a_fifo_overflow: assert (!(push && fifo_full && !take_fifo));
      a_valid_held:    assert (!held_q || out_valid_q);
      a_bypass:        assert (!bypass_q || out_valid_q);
    end
  end

  assign accepted = accepted_q;

endmodule
