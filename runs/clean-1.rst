clean-1: both levels from a clean checkout
==========================================

``make signoff`` builds both levels from the sources and then runs the
sign-off command and the project's own checks. It runs here in a fresh clone
with an empty ``build/``, first at commit ``1cd7ddb`` (release 1.0) and then
on each later commit of the partition's ECO chain (``make views-lnk_port``
first, because the top reads the partition's views from its first step).
The top takes more than ten hours, so the run spans several sessions: every
stage keeps its database, and make restarts at the first stage whose result
is missing or older than its inputs.

Partition to routing
--------------------

Synthesis, floorplan, placement, clock tree and routing ran at 8 threads,
unattended, in 1 h 58 min::

   1_2_yosys        1 min 17 s
   3_3_place_gp     3 min 11 s
   4_1_cts         24 min 8 s
   5_1_grt          8 min 6 s
   5_2_route     1 h 18 min 59 s   violations 2,160 / 1,427 / 84 / 8 / 8 / 0

The routed database, ``5_route.odb``, is byte for byte that of
port-route-6 (``runs/port-route-6.rst``), so the flow repeats exactly at a
fixed thread count. The threshold ECO then gave the same figures as in
port-route-6 (setup at SS -21.66 ps, 20 cells to SLVT, +6.93 ps).

Hold ECO of the committed flow
------------------------------

At ``1cd7ddb`` the hold ECO added or resized 239 cells and routed 478 nets
again, where port-route-6's hold ECO had added one buffer. The released
partition's hold ECO ran with its margin given in seconds, so it repaired to
0 ps instead of the 8 ps asked for (``runs/port-route-6.rst``). The
committed script gives the margin in ps, so the same flow now repairs to the
8 ps that ``ECO_HOLD_MARGIN_PS`` names, and the partition it builds differs
from the released one from that step on. The run was stopped in that step's
detailed route, so that the chain could take the clock ECO first.

ECO chain restarts
------------------

The ECO chain was started again from its saved copy of the routed and
filled database at commit ``1cdb28e``. Its threshold ECO crashed in
OpenSTA's arrival search at 8 threads::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   sta::ArrivalVisitor::enqueueRefPinInputDelays(...)

The same step had passed on the same inputs an hour before, as the top's
ECO did in two of four starts (``runs/top-route-5.rst``). The partition's
ECOs now time at one thread (``ECO_STA_THREADS``, commit ``bf100d8``), and
the chain passed the threshold ECO at that count. At ``719f4b9`` the chain
restarted after its saved threshold ECO (``== ECO chain restarts after
eco_vt``) with the clock ECO of ``runs/port-clock-eco-1.rst``.

Where it ended
--------------

The chain then finished its hold ECO (243 cells added or resized, routed with
no violation) and wrote the views (``make views-lnk_port``, exit 0) on commit
``719f4b9``. The project's own checks read that partition as follows (the
sign-off command did not run on it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Released partition (port-route-6)
     - Rebuilt partition
   * - setup slack at SS
     - +6.9 ps
     - +11.09 ps
   * - hold slack at SS / TT / FF
     - +11.8 / +5.8 / +0.2 ps
     - +19.07 / +11.99 / +7.09 ps
   * - clk_link skew with SRAM pins at SS (FF)
     - 133.2 ps
     - 104.83 ps (72.94 ps)
   * - SRAM leads at SS, FF
     - 46.5 and 63.5 ps
     - 54.80 and 56.77 ps, 25.28 ps at FF for the odd SRAM
   * - utilization, hold cells, SLVT share
     - 52.3%, 2.85%, 23.9%
     - 52.40%, 3.12%, 23.76%

The top had not started when the machine that held ``build/`` was replaced,
and its build folder went with it, so this run ended with the partition.
Its threshold ECO still took its margin in seconds (about 0 ps, one round
from -21.66 to +6.93 ps). The next clean run, with the repairs of commit
``4a3309d``, is ``runs/clean-2.rst``.
