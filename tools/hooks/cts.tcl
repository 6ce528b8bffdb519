# the tree builder trades skew for timing unless bounded
lappend ::cts_options -max_skew 0.5
