Run 06: the CI command on a clean clone, and a first whole sign-off run of the engine
=====================================================================================

CI trial
--------

``make ci`` ran through ``.ci/run`` on a fresh clone with no HOME and an empty build
folder. The tile's bench checks passed (bench, coverage, mutants with four survivors),
and the rest of the command (model tests, synthesis, equivalence of both synthesized
netlists, both flows to GDS and views, the floorplan check, the flow-results check and
the early checks) passed in about 22 minutes. The engine's mutant check failed::

   FAIL  mutants      1 of 2 items passed, 722 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           survivor 3:  rtl/merge_chain.sv:194: u_tile1 ... g_slot[19].col_q[2] stuck at 1 in the spill_tail branch of bound_col
           survivor 8:  rtl/a_ingress.sv:551: bit 4 of 'read_wanted[p] & read_urgent' stuck at 1
           survivor 10: rtl/result_port.sv:109: bit 12 of 'fold_col[chain][index]' stuck at 0, u_tile4
           survivor 25: rtl/bank_ctrl.sv:357: gen_bank[7] fill_error_q stuck at 1 in 'fetch_fault || fill_error_q'
           survivor 26: rtl/chain_feeder.sv:524: the value after 'if (deal_valid)' inverted in record_sent

The draw changed when the engine's long links were registered (run 04); the run before
that change caught enough. Survivors 10 and 25 point at real gaps of the bench: no C
column at or above 4,096 passes through tile 4's result port, and no fault check reaches
bank 7. Survivor 3 changes only the mapper's early spill mark, which is allowed to be
stale in the safe direction, and survivor 8 only the A-queue read priority; both may be
unobservable at the ports, but that is not proved. The item stands in signoff/pending as
the next work, and the same command then ended SIGNOFF PARTIAL with mutants open, exit 0. The sustained run printed 15.21 products a cycle there.

Engine sign-off, partial
------------------------

A whole run of the sign-off command on the engine of run 04 was started and stopped at
the end of the session, after these checks::

   PASS lock, size, placement, design, grid, equiv, lvs, parasitics, electrical, corners,
        coverage, bench, power, macros, ir
   FAIL structure   12 constant AR outputs and 33 unread APB and RRESP bits not listed
   FAIL crossings   56 crossings from scan_in into the tiles' chains not listed
   FAIL rtl         238 of 24008 registers' next states differ: u_collector.c_data[100] ...
                    307 registers of the RTL have no partner: u_collector.lane[1][383] ...

Structure and crossings were listed with their reasons afterwards, and both checks pass
alone on the same layout. The rtl failure sits in the collector's packed lane array,
whose registers the netlist names per dimension, so none of them was paired; the
equivalence check of the same run and the synthesized netlist's proof against the RTL
hold. The collector is now listed under [[retimed]]; that has not been rerun. Slack,
clocks, drc, gatesim, mutants and routing were not reached.
