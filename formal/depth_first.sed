# ----------------------------------------------------------------------------
# depth_first.sed  depth-first pick added to the reference arbiter
# ----------------------------------------------------------------------------
s/^  logic \[7:0\]          eligible;$/&\
  logic [7:0][2:0]     depth;\
  logic [7:0]          deep;\
  logic [7:0]          next_deep;\
  logic [7:0]          deep_q;\
  logic [7:0]          next_deep_q;\
  logic [7:0]          deep_pool;\
  logic [7:0]          next_pool;\
  logic                take_fair;\
  logic [7:0]          pool;\
  logic [7:0]          pointer;\
  logic [7:0]          rotate_fair_q;\
  logic [4:0]          passed_q;/
s/^      eligible\[s\] = (request_q\[s\] > inflight\[s\]) & ~last\[s\];$/&\
      depth[s]    = request_q[s] > inflight[s] ? request_q[s] - inflight[s] : 3'd0;/
s/^  \/\/ round robin from the slice after the last pick$/  \/\/ Slices that no other slice exceeds in depth, and those that only\
  \/\/ the first set exceeds, registered for the next cycle.\
  always_comb begin\
    for (int s = 0; s < 8; s++) begin\
      deep[s] = depth[s] != 3'd0;\
      for (int t = 0; t < 8; t++) begin\
        if (depth[t] > depth[s]) deep[s] = 1'b0;\
      end\
    end\
    for (int s = 0; s < 8; s++) begin\
      next_deep[s] = depth[s] != 3'd0 \&\& !deep[s];\
      for (int t = 0; t < 8; t++) begin\
        if (!deep[t] \&\& depth[t] > depth[s]) next_deep[s] = 1'b0;\
      end\
    end\
  end\
\
  always_ff @(posedge clk) begin\
    if (!rst_n) begin\
      deep_q      <= '0;\
      next_deep_q <= '0;\
    end else begin\
      deep_q      <= deep;\
      next_deep_q <= next_deep;\
    end\
  end\
\
  \/\/ Round robin over the eligible slices of the deepest set, else of the\
  \/\/ next set, from one pointer, the slice picked last left out of both.\
  \/\/ After 31 picks in a row that passed over an eligible slice, or with\
  \/\/ both sets empty, round robin over every eligible slice from a pointer\
  \/\/ of its own.\
  assign deep_pool = deep_q \& ~last;\
  assign next_pool = next_deep_q \& ~last;\
  assign take_fair = (passed_q == 5'd31) | ((deep_pool == 8'd0) \& (next_pool == 8'd0));\
  assign pool      = eligible \& (take_fair ? 8'hff : (deep_pool != 8'd0) ? deep_pool : next_pool);\
  assign pointer   = take_fair ? rotate_fair_q : rotate_q;/
s/^  assign masked     = eligible & rotate_q;$/  assign masked     = pool \& pointer;/
s/^  assign candidates = (masked != 8'd0) ? masked : eligible;$/  assign candidates = (masked != 8'd0) ? masked : pool;/
s/^      rotate_q <= 8'hff;$/&\
      rotate_fair_q <= 8'hff;\
      passed_q      <= 5'd0;/
s/^      rotate_q <= ~(pick | (pick - 8'd1));$/&\
      rotate_fair_q <= take_fair ? ~(pick | (pick - 8'd1)) : rotate_fair_q;\
      passed_q      <= (!take_fair \&\& (eligible \& ~pick) != 8'd0) ? passed_q + 5'd1 : 5'd0;/
