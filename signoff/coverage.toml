# Abeam-DUE coverage exclusions

# Prefetch reads that wait for a write-back
[[coverage.exclude]]
module = "sequencer"
text = ["if (disparity_grant) begin", "if (hidden_grant) begin"]
reason = "the update slot has a fixed beat schedule that no port or register changes, and at 32 lanes the (U, D') and h' write-backs come 28 and 26 cycles before the next prefetch read of the same memory and the next ones a slot later, so the read never waits for the port"
