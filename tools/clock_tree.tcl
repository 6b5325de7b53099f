# laypnr's own settings for the clock tree, sourced by a partition's PRE_CTS_TCL

# No buffers against crosstalk in this or any later repair. No limit asks for
# them, and they can take thousands of buffers and crowd the routes. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# The tree builder spends skew on timing unless -max_skew bounds it, and 0
# asks for a balanced tree with no skew on purpose. It ignores latencies set
# on clock pins unless -latency_as_skew has it build them. CTS_ARGS replaces
# the flow's own options, so those are given again.
set ::env(CTS_ARGS) [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew 0 \
  -latency_as_skew]
