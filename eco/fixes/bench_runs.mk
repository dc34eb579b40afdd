# Bench runs of release 1.4: the twelve runs of release 1.3, which the sign-off's design check allows
# at most
#
# Each case of release 1.4 goes into a run that already holds its kind of traffic. The mbist run
# raises mbist_mode in the first cycles of a snoop and of an evicting CACHE. The backpressure run
# moves the snoop that waits for a back-invalidate behind other waiting snoops. The core_reset and
# ring_reset runs move their pins between clock edges and check the outputs against the edges. The
# directed run goes on, each time after a new power-up, with the oldest completion slot after all
# slots were taken, snoops held in the port against the walks, and CACHEs beside a snoop in every
# cycle, before the completion order after a flush-all.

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
