# The top's steps after the tree: far sinks onto nearer leaves, then the
# steps of both levels
source [file join [file dirname [info script]] cts_leaves.tcl]
source [file join [file dirname [info script]] cts_post.tcl]
