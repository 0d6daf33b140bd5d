Runs rtl-probe and fourstate-1: two netlist checks traced to synthesis
=====================================================================

Two checks fail on every netlist of the current RTL: sign-off's ``rtl`` comparison and our own
four-state simulation. Both pass on the RTL side and the gate-level bench passes, so we traced each to
the netlist structure that synthesis builds. Both were run on base-3's synthesized netlist.

Sign-off ``rtl``
----------------

Run ``rtl-probe`` is ``signoff run signoff/galah_cabac.toml --only rtl`` on the synthesized netlist
(its database standing in for the final one)::

    registers  3801 of 12789 registers' next states differ from the RTL: u_predictor.cur_sel[1],
               u_predictor.cur_sel[2], u_predictor.p_pred[0], u_predictor.p_pred[10] and 3796 more
    outputs    340 of 340 outputs proved equal to the RTL
    clocks     12723 of 12723 registers' clocks and edges proved equal to the RTL

The check pairs the registers of the netlist with those of the RTL by name. Yosys extracted
``u_predictor.cur_sel`` as a state machine and re-encoded it one-hot (``Extracting FSM `\cur_sel'``),
so the netlist holds ``cur_sel[1]`` to ``cur_sel[4]`` with a new meaning and no ``cur_sel[0]``. The pairs
of equal names then differ, and ``p_pred``, which reads ``cur_sel``, fails with them. Other state
registers were re-encoded the same way (``u_frontend.state``: 4 bits in the RTL, 11 in the netlist),
and the unpacked array ``u_transform.cell_8x8`` was inferred as a memory whose words were widened four
times, which renamed its flops. The 3,742 registers "without a partner" follow from the same renaming.

A trial on a copy with ``-nofsm`` in ``SYNTH_ARGS`` and ``cell_8x8`` declared packed:

.. list-table::
   :header-rows: 1

   * - netlist
     - registers not proved
     - proved different
     - RTL / netlist registers without a partner
     - synthesized cells
   * - base-3
     - 3,801 of 12,789
     - 60
     - 956 / 964
     - 84,047
   * - ``-nofsm``
     - 362 of 12,847
     - 18 (all ``cell_8x8``)
     - 865 / 942
     - 84,958
   * - ``-nofsm`` and packed ``cell_8x8``
     - 70 of 13,703
     - 0
     - 9 / 86
     - 84,900

The 70 left are registers that Yosys merged into the read ports of lookup tables in ``u_engine`` and
``u_parser`` ("merged address FF to cell"). The design behaves the same either way; the netlist only
names its state differently.

Four-state simulation
---------------------

``make -C tests/fourstate netlist`` on the synthesized netlist::

    in_ready is x at 407500 ps
    FOURSTATE FAIL ... 3988 bad samples, no status answer

Tracing back flop by flop from the port::

    407500 in_ready <- u_frontend.in_ready_q
    406874 <- u_frontend.fifo_count[0]
    404374 <- u_frontend.state[6]
    403124 <- u_parser.mb_valid
    399374 <- u_parser.count_q[10]   (X from the picture configuration at 396.9 ns)
    396874 <- u_parser.addr_q[11]    (X from time zero)

Eight parser position registers (``addr_q[5,7,9,11,12,13]``, ``x_q[5,7]``) never leave X. Their D pins
are an OA21 and OAI21 pair that works out to a multiplexer selected by the flop's own output, with both
legs at 0 in reset. The gate models return X for an X select. A SAT run on the whole netlist, with the
core reset asserted and ``scan_mode`` at 0, proves all eight D pins are 0 for every state and input
(``SAT proof finished - no model found: SUCCESS!``); with reset released the same proof finds a model,
so it can fail. The failure is therefore the pessimism of gate-level simulation, not a design fault.

On a copy in which the position registers (``addr_q``, ``x_q``, ``y_q``) move behind a clock gate of
their own and load on every gated edge, so that their next state has no hold path, the netlist run
passes (``FOURSTATE PASS 332 core and 414 fab cycles, 5 stream words``), the RTL run passes, and the
stuck-synchronizer bad input still fails.

What follows
------------

Both fixes change the netlist, so they go into the next synthesis, after the routed run base-3 that
this pass is judged on. Until then both checks stay in ``signoff/pending`` with the figures above.
