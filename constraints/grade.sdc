# Speed grade: 1.2 GHz
# The core clock's period in ps, which both levels' constraints read
set ::clk_period 833
