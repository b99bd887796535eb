# The slice's reset stage never follows core_rst_n, so no slice register is reset.
s/rst_n <= core_rst_n;/rst_n <= 1'b1;/
