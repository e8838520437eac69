# Listed misses of make revb-probe: a run of revision B's bench and the message of one of its failures, without
# the time, separated by a tab. A run whose failures are exactly its listed ones reads MISS and does not fail the
# target; any other failure, a listed failure that does not come, or a listed run that passes fails it.
#
# The probe module of the locked bench patch (eco/tb_revb.patch) looks for a lane FIFO held at exactly 192 words at
# hover levels 189 and 190, and for lanes 2 and 3 passing 192 words on the same clock with two spike blocks. Since
# the merger's 224-bit window (commit 461c1d1) the lanes stop elsewhere while the output is stalled, and neither case
# is reached at those settings. Every other check of the run passes. make revb-probe-search runs the same probes with
# a wider search (tests/revb/fifo_high_search.patch), which reaches both cases.
test=fifo_high	no setting of the output held lane 0's FIFO at exactly 192 words
test=fifo_high	lanes 2 and 3 did not pass 192 words on the same clock
