# Resets of the tops before the ready-edge ECO: release, synchronized in the domain it resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets are released through ssc_reset_sync in each domain that they reset"
