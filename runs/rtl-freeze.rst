RTL freeze
==========

The RTL (``rtl/``) is frozen at commit ``2017e87``, its last change, which
armed the reset stage's assertion at the first reset and moved the stage to
the top. The first full pass through layout called for no further RTL change:

* The partition's ``rtl`` miss came from synthesis naming register arrays by
  widened rows, not from the RTL. It was fixed in synthesis (``flow/scripts/
  synth_arrays.tcl``), after which the check proved all 529 outputs and
  8,382 of 8,448 registers on a floorplanned database, with the other 66 CRC
  points passing 64 random runs.
* Port-register skew, the SRAM clock leads, the receive inputs' hold and the
  scan inputs' port buffers are fixed in the clock tree, the constraints and
  the scan stitch.

At the freeze the benches pass at both levels, the mutant bars are met (top 27
of 30 and 17 of 20 in control logic, partition 26 of 30 and 20 of 20), and
coverage is 99.8% of lines and 99.3% of branches, above the 90% bars; all of
these run in CI (``make test``).

From now on an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason.
