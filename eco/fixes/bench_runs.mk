# Bench runs of release 1.4: the twelve runs of release 1.3, which the sign-off's design check allows at most
#
# Each case of release 1.4 goes into a run that already carries its kind of traffic, and every run reads
# ID 0x75F4. The mbist run offers a snoop that hits from two edges after the rise of mbist_mode to three
# cycles before it, and an evicting CACHE up to eight cycles before it, and checks that the sharer loses
# its line. The core_reset run moves rst_core_n between clock edges in random traffic, and the ring_reset
# run moves rst_ring_n between clk_ring edges while flits leave the node. Both check that every ready and
# valid output changes only at an edge. The directed run goes on, each time after a new power-up, with the
# oldest completion after all 48 slots were taken, snoops held in the port against the walks on both sides
# of the response cycle minus 3, and CACHEs beside a snoop of their bank in every cycle, before the
# completion order after a flush-all. The backpressure run puts the snoop that waits only for a
# back-invalidate behind one to three waiting hits and checks that its credit comes back in cycle 5.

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
