======================================
c01 Clock-tree check on its bad input
======================================

``make check-clock-tree-bad`` of commit 1cfe4b1 on the routed trial database of run r03. The target copies the SDC,
adds ``set_max_transition -clock_path 40 [all_clocks]`` and runs ``scripts/check_clock_tree.tcl`` against the
copy, so that every clock pin is judged against 40 ps. The check must fail as a check, not because it could not
run. It did, with the lines below (slews, insertion delay and skew in ps)::

    corner mode   clock      pins  sinks    slew at_sink   limit over ins_min ins_avg ins_max   skew
    SS  func   clk       11671   9145    73.4    45.7      40  597   243.4   268.0   301.6   58.2
    TT  func   clk       11671   9145    57.6    42.3      40  111   181.6   200.6   228.4   46.8
    FF  func   clk       11671   9145    53.1    41.6      40   38   148.8   164.9   189.9   41.1
    check_clock_tree failed the bad limit, as it must

With the SDC as committed, which sets no clock-path limit, the same database passed against the cell libraries'
default limit of 320 ps. A first attempt at a bad input, a final database whose clock buffers were swapped to the
weakest buffer, stopped the check with a parasitics syntax error (the swapped cells' pins no longer met their
wires), which is a failure to run, so it was not kept as the bad case.
