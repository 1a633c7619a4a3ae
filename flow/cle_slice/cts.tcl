# The kit's fanout limit of 8 holds on clock nets too.
set cts_cluster_size 8
set cts_max_skew 0.15

# SRAM inputs need up to 0.9 ns of hold at the slow corner, more than a scan
# flop's clock-to-output, so hold is repaired with 0.1 ns in hand.
set hold_margin 0.1
set setup_margin 0.0
