r08: gate-level bench of 9eb6f93 and the four-state check on the final netlist
==============================================================================

The layout of r07 (the same stage hashes, rebuilt in the working build folder from the flow inputs of 4684f37, which
3b497e8 leaves unchanged) with the bench of commit 9eb6f93, which added tests only.

``signoff run signoff/ati_engine.toml --only gatesim -j 4``, on the routed netlist:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 475 s
   SIGNOFF PARTIAL ati_engine (not signed off): 1 passed; not run: lock, design, bench, ...

This is a partial run: it closes the gap that r07 listed (the gate-level runs of that bench not repeated on the
layout) and is no sign-off by itself.

``make xcheck-netlist`` and ``make xcheck-netlist-bad`` (commit 3b497e8), the four-state reset check on the final
netlist with the kit's cell models, and on a copy whose ``m_axis_tvalid`` register has its reset tied off:

.. code-block:: text

   FIGURE xcheck_cycles 5557
   FIGURE xcheck_unknown_cycles 0
   FIGURE xcheck_words 96
   xcheck-netlist: pass on .../6_final.v

   FIGURE xcheck_cycles 5854
   FIGURE xcheck_unknown_cycles 3325
   XCHECK FAIL: 3325 of 5854 cycles had an unknown control output
   xcheck-netlist-bad: failed as it must

Both also passed and failed as they must on the placed netlist, as CI now runs them (``make scan-shift-placed``). The
layout did not change, so the picture of r05 stands.
