RTL freeze
==========

The RTL is frozen at commit 0564b5f: the files of ``rtl/`` and ``macros/`` as they stand there. Later
commits up to this record have not changed them, and run base-3 was built from them. The outline is
frozen with the RTL: a die of 246.78 by 166.05 um around a core of 242.46 by 161.73 um, held by a goal
on ``die_area_um2`` in the sign-off configuration.

The bench stood as follows on the frozen RTL (sign-off's ``bench``, ``coverage`` and ``mutants``
checks): every one of the 12 runs passes, coverage passes (at least 90% of lines and branches), and the
mutants check catches 30 of 30 mutants and 19 of 20 in control logic, with one proved equivalent and
one survivor (recorded in the README).

From here on an RTL change needs a reason from a report, a review or a failing test, written in its
commit message and in this folder. Three changes already have one and wait for the next synthesis:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - record
   * - the parser's position registers (``addr_q``, ``x_q``, ``y_q``) behind a clock gate of their own,
       loading on every gated edge
     - the four-state netlist run keeps eight of them X through reset (simulation pessimism, proved)
     - netlist_checks_1.rst
   * - ``u_transform.cell_8x8`` declared packed, and synthesis with ``-nofsm``
     - sign-off ``rtl`` cannot pair re-encoded and renamed registers (3,801 of 12,789 unproved)
     - netlist_checks_1.rst
   * - register copies of ``u_transform.mode_8x8``
     - its fanout tree takes about 640 ps on global routes, the largest single delay of the design
     - grt_1.rst
