Speed grade scoping of the repaired design
==========================================

The repairs after release 5.0 built the block again from synthesis (S50r). SC50r times that layout at the
grades that SC50b timed on release 5.0's (runs/speed_scoping_5_0.rst): 125 MHz, the next grade up with clk_hist
at 133 MHz (7.5 ns) and clk_ro at 100 MHz, and 3.0's 120 MHz. Nothing was changed for it, and nothing here is
signed off.

Run SC50r
---------

S50s is ``make signoff`` of 1d087dd in an empty build folder on a replaced machine: SIGNOFF PASS with 31 checks,
and a final DEF with S50r's SHA-256 (b814cabd4e03792c...), so its layout and views are S50r's. SC50r is
``scripts/speed_scoping.tcl`` on that build's final DEF and views, the command of ``make speed-scoping`` run
directly::

    SCOPING_DIR=build/sc50r DEF=build/magelang_scr/final.def SPEF_DIR=build/magelang_scr/views \
      openroad -no_init -exit scripts/speed_scoping.tcl

It ended ``SPEED SCOPING DONE`` with exit status 0 in about 3 minutes. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Grade
     - Setup, slow
     - Setup, fast
     - Hold, slow / fast
     - Failing endpoints, slow
     - SC50b setup, slow
   * - clk_hist
     - 125
     - +0.445
     - +2.618
     - +0.192 / +0.080
     - 0
     - +0.420
   * - clk_hist
     - 133
     - -0.055
     - +2.118
     -
     - 37 (-0.407 ns in sum)
     - -0.080 (51, -1.094 ns)
   * - clk_hist
     - 120
     - +0.778
     - +2.951
     -
     - 0
     - +0.753
   * - clk_ro
     - 125, 120
     - +1.687
     - +3.457
     - +0.319 / +0.095
     - 0
     - +1.558
   * - clk_ro
     - 133
     - +0.576
     - +2.346
     -
     - 0
     - +0.447
   * - clk_ahb
     - every grade
     - +7.207
     - +8.501
     - +0.310 / +0.099
     - 0
     - +7.094

At 125 MHz SC50r reads +0.445 ns where sign-off reads +0.460 ns on the same layout; SC50b was within 2 ps of
its sign-off run. The 15 ps were not traced.

HIST read at 133 MHz
--------------------

Every failing endpoint is a HIST read. Each macro's lead as the scoping script measures it, and the lead
that would give zero read slack at 133 MHz (slow corner). The clock check holds bank 0 (g_rmw[0], g_rmw[1]) to
0.00-0.20 ns and bank 1 (g_rmw[2], g_rmw[3]) to 0.00-0.17 ns on its own measure, so a comparison with the
windows is approximate to about 0.03 ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead (ns)
     - For zero slack at 133 MHz (ns)
   * - g_rmw[0] hi
     - 0.155
     - 0.124
   * - g_rmw[0] lo
     - 0.162
     - 0.217
   * - g_rmw[1] hi
     - 0.168
     - 0.170
   * - g_rmw[1] lo
     - 0.170
     - 0.173
   * - g_rmw[2] hi
     - 0.156
     - 0.129
   * - g_rmw[2] lo
     - 0.144
     - 0.158
   * - g_rmw[3] hi
     - 0.154
     - 0.164
   * - g_rmw[3] lo
     - 0.119
     - 0.141

The script gives ``hist macros need at most 0.055 ns more lead`` and a clk_hist skew of 0.549 ns with the
macros earlier by their shortfall (0.497 ns today). Six macros miss, by 2 to 55 ps. Bank 1's four would close
inside its window; g_rmw[0] lo would need 0.217 ns, over bank 0's 0.20 ns window.

Findings
--------

- The repaired layout misses 133 MHz by 0.055 ns on 37 HIST read endpoints, against release 5.0's 0.080 ns on
  51. Everything else meets: clk_ro at 100 MHz keeps +0.576 ns, and the fast corner meets at every grade.
- Leads within both windows except g_rmw[0] lo's would close it, at a skew of about 0.55 ns, the aim. 133 MHz
  stays outside the repaired design's scope: it would want a netlist built for 7.5 ns and a lead budget that
  lets one bank-0 macro lead by about 0.22 ns.

Not checked
-----------

- Everything that runs/speed_scoping_5_0.rst lists as not checked for SC50b, for SC50r too: sign-off's own
  parasitics, pulse width, slew, capacitance and fanout at 133 MHz, power and the bench at 133/100 MHz, shift
  mode, a netlist built for 7.5 ns and the hand-off checks on these views.
