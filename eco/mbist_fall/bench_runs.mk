# Bench runs of release 1.5: the twelve runs of release 1.4, which the sign-off's design check allows at most
#
# Every run reads ID 0x75F5. The mbist run of release 1.4 goes on with the fall of mbist_mode one to six
# edges after its rise: snoops held behind a full write queue of bank 0, with the pin rising after the 23rd to
# 25th snoop and high at two or three edges (four and six as controls), snoops taken on r to r+2 with nothing
# queued and the pin high at one edge, and an evicting CACHE taken on r, r+1 or r+2 with the pin high at one
# to three edges. From the ports it checks that each of those transfers gets its own completion, line
# shootdown, back-invalidate or response before the sweep, that a later snoop of a line recorded before
# misses, and that the flush-all is acknowledged and the ports open again. The other eleven runs are those
# of release 1.4.

ECO_BENCH_RUNS := +test=workload \
                  +test=latency \
                  +test=mbist \
                  "+test=mbist_stuck +sram_stuck=6,77,13,1" \
                  +test=core_reset \
                  +test=ring_reset \
                  +test=inactive \
                  +test=directed \
                  "+test=backpressure +sram_stuck=9,150,20,1" \
                  "+test=random +seed=1 +sram_stuck=5,150,20,1" \
                  "+test=random +seed=2 +sram_stuck=10,151,25,1" \
                  "+test=error_log +sram_stuck=9,150,20,1"
