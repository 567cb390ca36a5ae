# no buffering against crosstalk, which no limit asks for
set_signoff_parts -noise_cures 0

# the tree builder trades skew for slack unless it is bounded
set ::clock_tree_options [list -max_skew $::max_skew]
