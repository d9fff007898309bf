rtl-repairs-1: testbench checks for the three RTL repairs
=========================================================

Three faults of the frozen RTL were mended in commit ``4a3309d``. Each got a
check in the top-level testbench (commit ``71cee59``), which was run on the
RTL before the repairs (``af2cc86``) and after them. The testbench is the
same in every column.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - RTL of ``af2cc86``
     - with the flit builder repaired
     - RTL of ``4a3309d``
   * - every flit with a good CRC in the 261 cycles after ``rst_link_n``
       rises is an init request (every run, every port)
     - all 12 runs fail
     - passes
     - passes
   * - reads of ID, a port's CTRL and pages 9 to 15 with ``rst_link_n``
       asserted every 2.5 ns from 0 to 60 ns after PSEL rises
       (``reset_apb``)
     - not reached
     - ``reset_apb`` fails
     - passes (191 reads with PSLVERR, 34 with the value)
   * - 72 installs in one session, each named by a compressed word after its
       commit, at PENDING_DEPTH 24 (``make test-depth``)
     - fails on the first check
     - fails on a delivered word
     - passes

The messages on the old RTL::

   port 0 sent an idle flit 000000 with a good CRC 8 cycles after rst_link_n rose, in its hold-off, which sends init requests only
   APB read of 800 with rst_link_n asserted 20.0 to 37.5 ns after PSEL rose ended 8 times without PSLVERR, the first with 00000000, not 4c4e4b01
   port 1 delivered ...ca90000000000158 where ...ca9e6217f306d158, taken by port 0 in cycle 1659, was due

The APB check failed the same way for the port's CTRL (00000000, not
00000001) and for pages 9, 10 and 11 before its error limit ended the run.
At PENDING_DEPTH 24 the ``directed`` run's own traffic between the ports
takes more than 24 installs first, so it meets the fault at cycle 1687,
before the far-end installs. A copy of the run without that traffic, not
kept, failed at cycle 2492 in the far-end installs with the frame bits of a
delivered word zeroed. At PENDING_DEPTH 8 every version passes the install
traffic, as the shadow copy's pointers then wrap at a power of two.

On the repaired RTL both levels pass design, bench, coverage and mutants
(``signoff run --only design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, control
     - Survivors
   * - ``lnk_top``
     - 24 of 24
     - 99.82%, 99.27%
     - 27 of 30, 20 of 20
     - 6, 8, 13
   * - ``lnk_port``
     - 15 of 15
     - 99.76%, 99.35%
     - 27 of 30 (one more proved equivalent), 20 of 20
     - 5, 21, 27

The mutant draw moved with the bridge's repair. Top 1 is no longer drawn,
the every-cycle copy index mutant is now top 6, and top 8 is new: bit 7 of
``port_select`` inverted at the start of a top-page or unmapped access. It
is proved equivalent by the miter ``apb_port_select_hold`` in 7 s, and the
miter that inverts the bit at the start of a port access
(``apb_select_visible``) fails in 3 s, as it must. ``copy_index_every_cycle``
(top 6) proved in 44 s, and ``copy_index_read`` failed as it must. The
miters of partition 5 and 27 and of top 13 were not run again.

Checks of the new checks on bad inputs: a package whose PENDING_DEPTH line
does not match stops ``make test-depth`` ("no single PENDING_DEPTH line"), a
commit bound of 3 fails the commit probe with a count of 4, and a read sweep
shortened to 10 ns fails on both of its span checks.

Not covered: the two-die bench does not judge the cycles that its reset
synchronizers need after ``rst_link_n``, so only the top-level runs see the
flit of the second fault. Line 81 and 82 of ``lnk_shadow_copy.sv`` (an
install that replaces a waiting entry of the same index) stay unreached, as
before the repairs.
