.. ----------------------------------------------------------------------------
.. 15_trunk_rule.rst   Trunk rule at the layer's spacing, stopped run
.. ----------------------------------------------------------------------------

==============================================
Run 15: the trunk rule at the layer's spacing
==============================================

Run 15 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh
clone of commit ``5f036ab``, beside the project's checkout, with an empty
build folder. It carried run 14's fixes: the trunk rule at Metal5's own
spacing, the ECO without its trunk restore and with the trunk check, and the
``scan_en`` tree upsizing, then in the repair stage.

The ECO changed 152 cells and routed 276 nets again, and no trunk net moved::

   eco: done in 546 s
   PASS  trunk wires: 16 of 16 trunk nets cover the same metal and cuts, 0 with changed cells not compared

The upsizing did nothing::

   scan_en tree: 0 buffers now sg13g2_buf_4

The placement repair runs with the functional constraints, which hold
``scan_en`` constant, so it leaves the net unbuffered (5,029 loads); its
fanout tree is built in the clock tree stage, with the case analysis
lifted. The shift hold stage therefore showed the stagger latch 0.34 ns short
again at the global route. The upsizing moved to the clock tree stage
(commit ``3558c56``) and run 16 started from a new clone.

Run 15's main sign-off run was stopped once run 16 was under way; before
that it passed ``lock`` (judged, the clone lying beside the checkout),
``design``, ``size``, ``structure``, ``bench``, ``placement``, ``equiv``,
``antenna`` and ``crossings`` (25 of 25, with ``scan_en`` listed as static
in func and bist only). Its own scripts all passed on the final database,
the new ones included::

   PASS  pad input antenna: 25 nets, worst ratio 101.9 (g_scan\[1\].u_pad_out/net10039), worst via ratio 0.62 (g_scan\[2\].u_pad_out/net10043), limits metal 200, via 20
   PASS  the pad input antenna check fails on the three overloaded nets alone
   PASS  the trunk wire check fails on a perturbed trunk

The hand-off views were built except the IR summaries, whose sign-off run
had been stopped::

   FAIL  ir: no build/signoff/dfp/ir: the sign-off run that writes it has not been made ('make signoff')
