Closure of release 1.2: the TopMetal1 short, flat setup and the top's spread
==============================================================================

The sign-off run of dc9ce45 (run record "Sign-off of release 1.2 at
dc9ce45") left the top with one TopMetal1 short, flat setup of -0.090 ns, a
register spread of 0.342 ns against the target of 0.30 ns, and the flow's
own slack at -0.014 ns. This record gives the trial runs that decided the
changes of c44d356, ee4c72e, 74ca1ae and 41cb2ff, and what each showed.

Trials A and C started the ECO stage from the routed top of dc9ce45 (its
``route.odb`` and route parasitics, and the partition's views of that
commit), trial B the routing stage from its clock tree database. Each ran at
4 threads in a build folder of its own. Their sign-off figures come from
``signoff run --only routing,parasitics,slack`` on each layout, and the flat
timing and clock figures from the project's own checks on those runs'
parasitics, with the partition's sign-off run of dc9ce45.

The short
---------

net3509 runs on TopMetal1 over u_order3 from the S band to the N band, and
net6572 drops from TopMetal1 to Metal5 at the same track (x = 1,218.52 um)
beside both of the partition's edges. The router's own rounds solved each
window at the edges, yet left the marker, since the long wire over the
block lies outside every window; two further calls, a local clean-up pass
and a route of both nets from scratch on their old guides left the same two
markers. Holding one of the two nets to Metal2 to Metal5, taking its wire
out and routing it again through global routing cleared it in 2 s.

The routing stages now do that for each pair of nets shorted on the top
signal layer, holding the net with more setup slack (``flow_route_again``
and ``flow_mend_top_layer_shorts``, with the layer range set by the tool
binding's hook). In every trial below and in the builds of 74ca1ae and
41cb2ff, net3509 (3.6 ns of slack) was held and the router ended with no
violation.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Trial
     - Change
     - Result
   * - A
     - The mend; ECO setup margin 0.03 to 0.15 ns; three repair rounds in
       place of two
     - Routing check clean. Flow slack -0.026 ns: the second and third
       rounds changed nothing. Sign-off setup +0.164 ns, hold +0.105 ns.
       Flat setup -0.038 ns, u_error_path.g_order[3].pp_hold[32] to
       err_im[0], launched at 3.114 ns and captured at 2.777 ns
   * - B
     - A, with setup repair on the global routes aiming at +0.25 ns
     - The repair inserted 3,437 buffers and took out 1,532, and reached
       +0.177 ns on the global routes (+0.159 ns without the margin). The
       stage then stopped on a 2.8 um Metal3 jog of axi_clk's delay chain at
       the port, which one round of the trunk-layer repair did not open.
       Not taken further: A's paths fail on clock skew, not on logic
   * - C
     - A, with the tool binding's routed-tree balancing ahead of the repair
       rounds (skew aim 0.25 ns, three rounds)
     - The tool's core_clk skew 0.383 to 0.352 ns. Flow slack +0.121 ns on
       the tool's nominal extraction. Routing check clean. Sign-off setup
       +0.211 ns, hold +0.103 ns. Flat setup +0.024 ns (err_im[0]), fast
       hold +0.003 ns, crossing pairs 0.165 ns. Register spread 0.288 ns,
       partition pins 0.006 ns, worst clock-pin slew 0.199 ns

Trial C's settings went into ee4c72e, with B's lesson: the trunk-layer
repair now makes up to three rounds (``clock_layer_attempts``).

The build of ee4c72e
--------------------

Both levels built from the floorplan. The top's ECO stage stopped after the
fill: the balanced trees left a 2.5 um Metal3 jog on clknet_8_10__f__000705_,
and the cell that the trunk-layer repair moves could not be legalized among
the fillers (DPL-0038). In 74ca1ae the repair runs before the fill and takes
the fillers out when it moves cells.

The ECO stage of 74ca1ae's flow on that build's routed top repaired the jog
in its first round and ended at +0.108 ns of flow slack and +0.092 ns of
hold. On that layout, sign-off gave setup +0.196 ns and hold +0.103 ns with a
clean routing check, the flat timing +0.024 ns of setup in both modes and
+0.003 ns of fast hold, and the register spread 0.294 ns, but its electrical
check found one net, driven by rebuffer3382, at 310.5 fF against the limit
of 300 fF at the slow corner in both modes. After the tree balancing the
repair rounds time wires extracted at nominal RC, where the flow's own
extraction gives the slow corner 12% more capacitance. In 41cb2ff the ECO
stage's load repair at the top keeps 11% of each capacitance limit in hand.

The record run of the release (run record "Sign-off of release 1.2")
judges the layout of 41cb2ff.

Not checked in these trials
---------------------------

The trials ran no DRC, LVS, power, IR drop or function checks, and timed
the functional mode only in the flat timing of trials A and C. Trial B's
layout was not routed to the end.
