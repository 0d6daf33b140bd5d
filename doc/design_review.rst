Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the
requirements and the plan. A second set of cases came from a later reading of the plan and the
requirements. Each row gives the failing case, its severity, what we changed, and the bench run or
flow run that covers it. Bench runs are named as in the testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two I_16x16 MBs without residual in a row. The MB-layer contexts of the first are still being
       written back while the second fills the same words, so its ``mb_type`` decodes from stale states.
     - serious
     - A fill never reads a bank word before the write-back of that word has landed; a group that
       follows itself keeps its set.
     - ``slices`` (back-to-back I_16x16 MBs without residual)
   * - R2
     - A picture in two slices. The cache fill for the second slice's first MB holds the first slice's
       adapted states after the banks were initialized again.
     - serious
     - A slice packet invalidates both cache sets, and the first fill waits for initialization.
     - ``slices`` (slices with different SliceQP)
   * - R3
     - MBs alternating between 60 and 352 bits cost 432 cycles per MB if parsing and reconstruction
       are budgeted by their separate means.
     - serious
     - The budget is the mean of the larger of parsing MB *n* and reconstructing MB *n* - 1;
       reconstruction is held to 200 cycles per MB, parsing to 1.8 cycles a bit (371 cycles
       at 206 bits).
     - ``sustained`` (figure ``cycles_per_mb``), ``modes`` (8x8 reconstruction)
   * - R4
     - A registered ``out_ready`` sends a word twice, or loses one, when ready changes.
     - serious
     - ``out_ready`` drives the output registers' load enable directly, with a skid buffer towards
       reconstruction; its path has 595 ps.
     - ``backpressure``, and the ``out_*`` port budget in sign-off timing
   * - R5
     - A scaling-list load or the next slice's QP offsets overtake the last MB still in
       reconstruction.
     - serious
     - Table and list loads wait for the output to drain; each MB carries its own QPs and transform
       size.
     - ``config`` (two pictures with new lists and offsets)
   * - R6
     - More than four reconstruction lanes cannot be fed by the four-level buffer word.
     - minor
     - ``RECON_LANES`` is 2, 4 or 8; above four only the intra neighbour wait shortens.
     - trial synthesis record in ``runs/``
   * - R7
     - A gated configuration register whose gate is off during reset keeps its old value.
     - serious
     - Every clock gate's enable is the load enable or the synchronized reset.
     - ``core_reset`` (status read after reset), and the four-state reset simulation
   * - R8
     - A status request and a configuration packet after a failing slice are thrown away with it.
     - serious
     - An error ends only the current slice packet; the next packet of any type acts.
     - ``errors``
   * - R9
     - A length one word short turns a payload word into a header, and framing is lost for good.
     - serious
     - Start-code headers, emulation prevention on every payload, a search for the next header after an
       error or a core reset, and a start code inside a payload ends the packet.
     - ``errors`` (wrong lengths), ``core_reset`` (reset in mid-packet)
   * - R10
     - A slice failing at MB 500 of 480 to 959 drops 460 MBs, and later slices land in the wrong place.
     - serious
     - Concealed MBs fill up to the slice's end or the end of the picture; the status word counts them.
     - ``errors`` (MB count of every picture, concealment count)
   * - R11
     - A port gate that falls part-way through a cycle lets a handshake complete on the reset edge.
     - serious
     - Both synchronizers assert and release on their clock; the ports close at the first edge at which
       the logic takes reset.
     - ``core_reset`` and ``fab_reset`` (first-cycle access after release)
   * - R12
     - With every level coded, the virus loads the engine and leaves reconstruction idle.
     - serious
     - Level sizes and the share of coded blocks are tuned within the recipe until both are busy; the
       bench prints both busy shares.
     - ``virus``, and sign-off's power and IR checks
   * - R13
     - A cell limit of 100,000 lets synthesis reach 150,000.
     - serious as raised
     - Not adopted: the limit is a ceiling at twice the estimate. The size is held by the count at each
       synthesis and by ``RECON_LANES``, and the README reports it.
     - synthesis records in ``runs/``
   * - R14
     - A 64-entry cache cannot fill the next group while the current one decodes (chroma AC then the
       next MB layer need 75 contexts).
     - minor
     - Two cache sets of 64.
     - ``sustained``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A one-slice picture fails at MB 100 and a status request follows. Concealment waits for the next
       slice to learn where to stop, and the status request waits for the output to drain, so the
       block hangs.
     - serious
     - The slice fields carry ``end_mb``; after an error the parser conceals up to it at once.
     - ``review`` (a one-slice picture failing in its second MB, then a status request), ``errors``
   * - S2
     - Word 50 of the context banks holds ``transform_size_8x8_flag`` contexts and 8x8 significance
       contexts. A word-wide bypass from the set being written back restores a stale state of context
       400.
     - serious
     - No word-wide bypass: a fill never reads a bank word while newer states of its contexts are in
       a cache set. It trails the write-back of its own set row by row and waits for that of the
       other set.
     - ``review`` (eight 8x8 MBs that reuse context 400), and the engine unit bench
   * - S3
     - A legal 10-bit Intra 16x16 stream with a DC level of 59,802 is saturated at 16 bits and decodes a
       white MB as grey.
     - serious
     - Luma and chroma DC levels are kept at 18 bits. AC levels stay at 16 bits; the standard allows
       larger ones only with scaling weights far below flat at QP'Y below 6, and this remains a listed
       limit.
     - ``review`` (a white MB with a DC level of 59,802), ``errors`` (AC saturation)
   * - S4
     - A damaged slice runs past its end undetected and is taken for the start of a new picture.
     - serious
     - Reaching ``end_mb`` without ``end_of_slice_flag`` is an error; the parser stops there.
     - ``review`` (a slice whose last ``end_of_slice_flag`` reads 0), ``errors``
   * - S5
     - After a core reset the source resumes with slices, and the block decodes them with default
       picture sizes.
     - serious
     - After a core reset, slices are skipped with a status bit until a picture configuration
       arrives; the host resends scaling lists.
     - ``core_reset`` (a slice before the configuration is skipped with bit 22)
   * - S6
     - The last slice field byte is 00 and the copied data begins 00 03, so the block removes a real
       0x03.
     - serious
     - The slice fields end with the fixed marker byte 0xA5.
     - ``review`` (data beginning 00 03 5A, and 00 00 03 01), and the model's escaping self-test

Review of the first full pass
-----------------------------

The first routed database (run ``base-3``) and its sign-off (run ``signoff-2``) were read against the
requirements. Each finding names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Detailed routing does not converge: 26,932 markers after the first iteration (48 minutes,
       31 GB) and 3,142 after the second, so LVS, DRC and extraction fail at the markers.
     - serious
     - The cause was mapped (``runs/route_diagnosis.rst``): logic packed into the centre at a
       density of 0.62, and V2 to V4 stacks under M5 straps at 5.4 um. Placement density 0.52, straps
       at 10.8 um, clock nets on M4 to M7, and no iteration bound.
     - run ``base-4`` (one marker after the route stage, which came from the abutted
       ``u_coef_buf0`` and ``u_coef_buf1``; the ECO moves the upper one 0.768 um and its router
       calls end with 0 markers, runs ``eco-9`` and ``eco-10``); ``signoff-3``: ``lvs``, ``drc`` and
       ``parasitics`` pass; ``signoff-4``: routing, DRC and LVS fail on the router patches that the
       ECO's extraction dropped; ``signoff-5`` (partial, corrected stage): LVS passes; the routing check
       has 329 and the deck 93 corner-spacing and end-of-line markers beside wires held during the ECO,
       for which the second pass now ends with a clean-up router call with no net held (probe
       ``eco-p3``; ``eco-14`` found 2,163 router markers with it and stopped on ``DRT-1231``); run
       ``base-5``: the router bounded at 20 iterations, 90 minutes; run ``eco-16``: the clean-up call,
       one router iteration at a time, cleared 2,177 markers in three steps; ``signoff-6``: routing,
       DRC and LVS pass
   * - F2
     - IR drop was never measured, and the grid had been made denser before any figure.
     - serious
     - The grid is derived from the drop budget in the specification's power grid section. Sign-off
       probes on base-3's routed database (``runs/ir_drop.rst``) gave the first figures and showed the
       derivation wrong at the macros. Hot spot 1 is cleared at the final stage by straps of the other
       net beside every M7, M8 and M9 strap, clear of every M7 signal wire (``flow/mesh_top.tcl``):
       VDD 3.39% before, 2.02% after on base-4's routed database, and the same on eco-16's final
       database.
     - probes ``ir-probe-1`` to ``11``; ``signoff-3`` and ``signoff-6`` ``power`` and ``ir``; ``make
       ir-before`` and ``make ir-maps``
   * - F3
     - Setup -46.5 ps at SS on the 1,296-load fanout tree of ``u_transform.mode_8x8``.
     - serious
     - Eight row copies and two column-select copies of the register (RTL change after the freeze,
       ``runs/rtl_freeze.rst``).
     - run ``base-4``, sign-off ``slack``
   * - F4
     - Hold repair read only the functional constraints: shift hold -75.5 ps from ``scan_in[3]`` and
       -14 ps from ``fab_rst_n``; functional hold -9.1 ps (SS) and -5.6 ps (FF).
     - serious
     - The repair steps add shift mode's hold view of the scan and reset pins
       (``flow/shift_hold.tcl``), and the ECO stage repairs what is left on the routed database.
     - run ``base-4``, sign-off ``slack`` in both modes
   * - F5
     - Clock slew of 98.9 ps against 60 ps on 34 pins behind the transform's field clock gates, whose
       leaf nets ran over 100 um.
     - serious
     - Sink clusters of at most 20 sinks within 30 um, and clock nets routed on M4 to M7. The
       transform's leaf nets no longer miss, but in ``signoff-3`` one trunk net of the register tree
       (``clknet_2_3__leaf_core_clk_regs``, 86 by 68 um, with a flop, a lockup latch and a macro's clock
       buffer on it) reaches 103 ps on 19 pins. The first ECO pass gives its six southern loads a
       second driver, and the trunk no longer misses in ``signoff-4``; long leaf nets still reach
       80.6 ps on 22 pins there, which the second ECO pass split in halves; ``signoff-5`` has 75.5 ps
       on one pin. The first pass now bisects slow leaf nets into groups of at most 30 um, where the
       routed hold repair of the second pass follows (``eco-14`` tried the bisection in the second pass:
       the pin cleared, FF hold -13.9 ps on sibling leaves). A leaf that also carried one of the tree's
       dummy loads was passed over (``eco-15``); the split now counts those as sinks, and ``eco-16``
       bisected seven leaf nets: 54.9 ps at TT in ``signoff-6``, no pin over.
     - run ``base-4``, ``signoff-3`` to ``signoff-6`` ``clocks``
   * - F6
     - No stage repaired the routed database: slew over 0.32 ns on up to 36 pins at FF and the last
       setup and hold misses stayed.
     - serious
     - An ECO stage on the routed database repairs slew, capacitance and timing and reroutes only
       the nets that it touched, with every other net held, one router session a call, in two
       passes, and a clean-up router call with no net held at the end of the second
       (``runs/eco_route.rst``).
     - runs ``eco-9`` to ``eco-16``; ``signoff-4`` to ``signoff-6``: ``electrical`` and ``slack``
       pass in both modes at SS, TT and FF

Review of release 1.0
---------------------

Release 1.0 was read as a hand-off to chip integration. These findings name results that it reached
through repairs made downstream of their cause. Release 1.1 fixes each at its cause on the same RTL,
outline and limits, apart from H3. Its clean-checkout run ``signoff-13`` built the same databases as
the runs named below and passed sign-off and every project check on them (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - ``u_coef_buf0`` abuts ``u_coef_buf1``, and the upper macro's lowest pin lies 48 nm above the
       lower one's M4 obstruction, so no route to it is clean. It was the route stage's last marker,
       the reason for an iteration bound of 20, and the ECO moved the macro up 0.768 um, a gap that
       the channel rule does not allow and that the floorplan check, reading the placed database, could
       not see.
     - serious
     - ``u_coef_buf1`` stands MY and ``u_coef_buf0`` R180, so the pin next to the shared edge is
       ``clk`` on each, at least 0.216 um from it; the 0.024 um gap left by the pins' track snap is
       counted as abutment (specification, floorplan section). ``move_macro_up`` and the iteration bound
       are gone. The floorplan check compares the final database's macros with the floorplan, and its
       bad case plants a macro moved after placement.
     - runs ``base-6`` and ``base-7`` (detailed route to 0 markers with no bound);
       ``make check-floorplan-bad``; the floorplan check on the final database in ``make signoff``
       (``signoff-12``)
   * - H2
     - The grid was sized for power spread over the core, and a final-stage step doubled every strap
       above M6 over the whole core after routing, while the drop lay at the context banks.
     - serious
     - M7, M8 and M9 repeat each net every 5.4 um from the floorplan, sized with the flow's estimate on
       the placed database (``make ir-estimate``). Hot spot 1, the context banks, has a section of its
       own in the grid script with M6 every 5.4 um over the banks. The final stage adds no strap.
     - ``make ir-estimate`` on ``base-6`` and ``base-7``; ``signoff-12`` ``ir``, with ``make
       ir-before`` and ``make ir-maps``
   * - H3
     - The ECO held every routed net as a special net, for a cause that its record did not prove, and
       the holding itself made 2,177 corner-spacing and end-of-line markers that a clean-up call
       cleared in 37 to 39 minutes at 35 GB.
     - serious
     - Not fixed. With the extraction in a session of its own, the stock incremental route with no
       net held made no million violations (3,323 and 1,902 markers after its first two iterations),
       but it stopped in its third iteration on DRT-1231 and did not clear 758 M1 spacing markers
       between clock root nets and the rails. A probe on a small design traced those markers to the
       router's check of the root nets' pin-access vias against their double-spacing rule, which
       taking the rule off before the call removed there. The ECO keeps release 1.0's held-net calls
       and clean-up call.
     - probes ``eco-17`` and ``eco-p7``; ``eco-18`` and ``eco-19`` (``runs/eco_route.rst``)
   * - H4
     - The power virus codes a quarter of the 8x8 blocks with four levels each, chosen by busy shares,
       and draws only 1.029 times the sustained run.
     - serious
     - The stream of the recipe as written (every 8x8 block with 64 large bypass-coded levels, modes
       alternating, random DMA data) runs beside the tuned one through sign-off's power and ir checks
       on the same database, and the stream with the larger drop is the virus of record.
     - ``signoff-12`` (tuned), ``virus-ir-1`` (recipe), ``runs/virus_tuning.rst``
   * - H5
     - The mode SDC views source the sign-off command's ``sdc.tcl``, so they do not stand alone at the
       top.
     - serious
     - One SDC view a mode and corner, with port delays and latencies as the block's own numbers. The
       views target reads each in a fresh session with no sign-off file and compares its port slack
       with the block's SDC.
     - ``make views`` on the final database (``views-3``), ``make check-sdc-views-bad``
   * - H6
     - Findings and runs of release 1.0's later work had no row in this table.
     - minor
     - This table and a record in ``runs/`` for each run that decided something.
     - ``runs/README.md``

Review of release 1.1
---------------------

Release 1.1 was read as a hand-off once more. Its flow still reached timing, clock slew and electrical
limits through a post-route ECO that repaired what earlier stages should have built. These findings
move each repair to the stage that owns it, on the same RTL, outline and limits.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The tree missed the 60 ps clock slew limit as built (93.3 ps at TT on the tree stage's estimate,
       92.4 ps routed), and the ECO split leaf nets and a trunk net by their generated names to meet it.
       Gated nets of under about 200 sinks get no sink clustering, and their leaves take sinks by count,
       up to 113 um from the driver.
     - serious
     - The tree stage holds every leaf to a radius of 30 um, derived from the routed slew of release
       1.1's leaves (43 ps at most within 30 um): registers on trunk nets move to a leaf, sibling leaves
       share their sinks by place, and a wider leaf gets one more buffer (specification, clock tree).
       No flow script names a generated net or instance, and the ECO adds no clock buffer.
     - ``triage-1``; ``base-8`` (``make clock-report``)
   * - K2
     - ``scan_mode`` was buffered only at its port during placement, because the functional SDC holds it
       constant, and the second ECO pass freed it for ``repair_design`` after routing.
     - serious
     - Placement frees ``scan_mode`` as it frees ``scan_en``, so the port buffer and ``repair_design``
       see it (``flow/scan_enable.tcl``). The reset nets were already repaired as ordinary nets.
     - ``base-8``: five buffers on ``scan_mode`` at placement, and no routed slew violation on it.
       ``skew-trace-1``: the five routed slew violations lie on two nets of about 105 um (the enable
       of ``u_transform.u_cg_row_odd`` and the DMA scan link from ``stage2[76]`` to ``stage1[59]``),
       which read 273 to 277 ps on the global route's estimate, whose capacitance is 22% and 47%
       under the extraction. Closed for ``scan_mode``; the slew class stays open until global route
       repairs with a slew margin and the DMA chains cross fewer columns.
   * - K3
     - Global route closed with SS setup -0.7 ps and no hold margin, and the ECO then added 1,668 hold
       buffers and swapped cells to SLVT, with 10 ps more hold on ``scan_out`` for a flow view 7 ps
       kinder than sign-off's in signoff-4.
     - serious
     - The global-route repair keeps 3 ps of setup margin and 12 ps of hold margin, set from the slack
       spread between its estimate and the routed extraction; its setup repair swaps threshold voltage.
       The flow's ``scan_out`` view now reads 3 ps stricter than sign-off's, so the extra margin is gone.
     - ``triage-1`` (``make slack-spread`` by hand); ``base-8``
   * - K4
     - The ECO held every other net as a special net, needed a clean-up call after DRT-1231 and took
       130 of the 247 minutes to the final GDS.
     - serious
     - The ECO is the stock incremental round with no net held and one router call. The root nets'
       rule doubles the spacing on M4 to M7 only, so the router does not hold their pin-access vias to it
       (probes ``eco-p7`` and ``eco-p8``).
     - ``eco-p8``; ``eco-20``: one call, 71, 5 and 0 markers, 41 minutes against a target of about
       30 (``runs/base_8.rst``); ``signoff-16``: the same markers, 38.0 minutes, router call 31.4
       (``runs/release_1_2.rst``). Open on time: the router walks the whole die twice in its incremental
       mode (16.7 and 16.4 minutes, as long as routing from nothing), so only an ECO that ends clean
       after its first iteration, or needs no router call, can meet the target. Freeing the nets
       around the changed cells made the first iteration worse (``eco-p9``: 1,417 markers against 71).
   * - K5
     - The grid estimate put its worst point at the south-east corner (9.27%), where sign-off sees
       almost no drop.
     - serious
     - Its activity ran the idle DC paths at full rate. It now reads sign-off's virus activity and the
       macros' IR powers at the typical corner, and finds ``u_ctx_bank1`` as sign-off does.
     - ``ir-estimate-1``
   * - K6
     - The IR maps had no scale, each its own.
     - minor
     - One mV scale from 0 to the limit with a scale bar, macro outlines, the worst node, and maps of
       the difference.
     - ``make ir-maps``, ``make ir-difference`` on signoff-12's data (``runs/ir_drop.rst``)
   * - K7
     - The mutant ``want_cached`` stuck at 1 survives the top-level bench.
     - minor
     - Not fixed. The mutant changes no output word, and delays words only when the input runs dry at a
       decision that ends a group; no port rule separates it that the RTL itself keeps. It stays listed
       with the argument.
     - ``mutant-1`` (``runs/mutant_1.rst``)
   * - K8
     - The VSS drop rose from 1.21% to 1.53% in release 1.2's candidate on the same grid. Two large clock
       drivers share one VSS rail end east of the coefficient buffers, 9.1 um from its first stack,
       and the clock buffers of both coefficient buffers share the next one.
     - minor
     - Not fixed; the drop stays 36% under its limit. The tree builder placed the drivers at its
       cluster centres next to the halo. A tree-stage step that allows one clock driver over 10 uA
       per rail end, or an M5 pair just east of the halo, would give back about 8.5 mV (estimate).
     - ``vss-trace-1`` (``runs/vss_trace_1.rst``)
