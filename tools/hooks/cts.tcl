# the tree builder trades skew for timing unless bounded
lappend ::cts_options -max_skew 0.5

# Its leaves aim at the libraries' pace, 84 ps at the registers, which took
# 11 to 14 levels and 1.94 to 2.40 ns at slow. An aim of 0.15 ns took 8 to
# 11 levels and 1.67 to 2.14 ns, with 97 ps at the registers.
lappend ::cts_options -max_slew 0.15

# Where the tree stage sets clock latencies on pins (::pin_latencies_built,
# as it does for the banks' clock lead), the tree builds them as skew.
if {[info exists ::pin_latencies_built] && $::pin_latencies_built} {
  lappend ::cts_options -latency_as_skew
}
