// ----------------------------------------------------------------------------
// rob_slice_fifo.sv  ingress FIFO with credit return
// ----------------------------------------------------------------------------

module rob_slice_fifo #(
  parameter int HEADER_BITS = 57,
  parameter int DATA_BITS   = 512
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [HEADER_BITS-1:0] push_header,
  input  logic [DATA_BITS-1:0]   push_data,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [HEADER_BITS-1:0] head_header,
  output logic [DATA_BITS-1:0]   head_data,

  output logic                   credit
);

  localparam int DEPTH = rob_pkg::FIFO_DEPTH;

  logic [2:0]                         write_index;
  logic [2:0]                         read_index;
  logic [2:0]                         header_index;
  logic [3:0]                         count;
  logic [DEPTH-1:0][HEADER_BITS-1:0]  entry_header;
  logic [DEPTH-1:0][DATA_BITS-1:0]    entry_data;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  // One gate per entry replaces the load multiplexer of every entry flop.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                   load;
    logic                   entry_clk;
    logic [HEADER_BITS-1:0] header;
    logic [DATA_BITS-1:0]   data;

    assign load = push && write_index == 3'(e);

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= push_header;
      data   <= push_data;
    end

    assign entry_header[e] = header;
    assign entry_data[e]   = data;
  end

  // The header bits lead into the window test, so their multiplexer has its
  // own copy of the read index and does not wait for the data bits' buffers.
  assign head_header = entry_header[header_index];
  assign head_data   = entry_data[read_index];

  assign head_valid = count != 4'd0;

  // ------------------------------------------------------------------------
  // Pointers and credit
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index  <= 3'd0;
      read_index   <= 3'd0;
      header_index <= 3'd0;
      count        <= 4'd0;
      credit       <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index   <= read_index + 3'd1;
        header_index <= header_index + 3'd1;
      end
      count        <= count + 4'(push) - 4'(pop);
      credit       <= pop;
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

  // The top holds one credit per entry, so a push never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      no_overflow: assert (!(push && count == 4'(DEPTH)));
      no_underflow: assert (!(pop && count == 4'd0));
    end
  end

endmodule
