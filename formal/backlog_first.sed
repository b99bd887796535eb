# ----------------------------------------------------------------------------
# backlog_first.sed  backlog-first pick added to the reference arbiter
# ----------------------------------------------------------------------------
s/^  logic \[7:0\]          eligible;$/&\
  logic [7:0]          backlog;\
  logic [7:0]          waiting;\
  logic                take_backlog;\
  logic [7:0]          pool;\
  logic [7:0]          pointer;\
  logic [7:0]          rotate_light_q;\
  logic [3:0]          passed_q;/
s/^      eligible\[s\] = (request_q\[s\] > inflight\[s\]) & ~last\[s\];$/&\
      backlog[s]  = (request_q[s] > inflight[s] + 3'd1) \& ~last[s];/
s/^  \/\/ round robin from the slice after the last pick$/  \/\/ Round robin over the slices with a backlog, or over the others, each\
  \/\/ group from its own pointer. After 15 backlog picks in a row while\
  \/\/ another slice waited, a waiting slice is picked.\
  assign waiting      = eligible \& ~backlog;\
  assign take_backlog = (backlog != 8'd0) \& ((waiting == 8'd0) | (passed_q < 4'd15));\
  assign pool         = take_backlog ? backlog : waiting;\
  assign pointer      = take_backlog ? rotate_q : rotate_light_q;/
s/^  assign masked     = eligible & rotate_q;$/  assign masked     = pool \& pointer;/
s/^  assign candidates = (masked != 8'd0) ? masked : eligible;$/  assign candidates = (masked != 8'd0) ? masked : pool;/
s/^      rotate_q <= 8'hff;$/&\
      rotate_light_q <= 8'hff;\
      passed_q       <= 4'd0;/
s/^      rotate_q <= ~(pick | (pick - 8'd1));$/&\
      rotate_light_q <= take_backlog ? rotate_light_q : ~(pick | (pick - 8'd1));\
      passed_q       <= (take_backlog \&\& waiting != 8'd0) ? passed_q + 4'd1 : 4'd0;/
