Integration notes
=================

The engine is delivered as a hard block with its GDS, LEF, Liberty views,
netlist, parasitics and constraints. The die carries 32 copies. This
document lists what the chip must provide around each copy.

Clocks
------

``clk`` enters at the northeast corner from the die's clock spine and
``hclk`` on the west edge. The two clocks are asynchronous to each other.
The engine's own tree balances every register and macro clock pin inside
it, so the die's spine needs only to reach the corner pin.

The port budgets (500 ps on the weight stream, 450 ps on the activation
stream, 400 ps on the result stream and 1.25 ns on AHB-Lite) count from the
mean clock arrival at the engine's port registers, not from the clock pin.
The neighbours' registers that launch into and capture from these ports
must therefore be clocked at that same arrival time, within the port skew
that the block meets (5% of the period or 30 ps). The arrival is given by
the block's Liberty view at each corner as the clock latency of its port
arcs.

Resets
------

``rst_n`` may be asserted and released at any time; both edges are
synchronized inside. It must stay low for at least 4 clk cycles. ``hresetn``
must be released on an hclk edge, as AHB-Lite requires, and stay low for at
least 2 hclk cycles. At power-up both must be low together for at least
6 hclk cycles (15 ns). The interface specification gives what each reset
does.

Streams
-------

The weight and activation sources sit at the far HBM-side fabric and the
result sink is the adjacent vector unit. Every ready output is registered,
so a source may offer a beat without looking at ready in the same cycle;
a beat is taken only at an edge where valid and ready are both high.

The result stream's pins are on the east edge in this order, south to
north: ``res_valid``, ``res_ready``, then ``res_data[0]`` to
``res_data[255]``. The vector unit's input pins should be placed in the
same order, so that the bus is routed without crossings.

Power
-----

The engine's supply pins are its M9 straps. Bumps are expected as VDD and
VSS each on a 40 um square grid, offset from each other by 20 um, each a
16 um pad on the M9 straps under it. Measured from the engine's lower left
corner, VDD bumps are centred at (30, 30) um and VSS bumps at (10, 10) um,
each plus multiples of 40 um, which puts each pad over two M9 straps of
its own net. The static IR-drop limit of 3% per
rail is shared between the levels: 1% inside the slice and 2% for the
engine grid down to the slice pins and the top's cells. The chip's own
grid down to the bumps is outside that budget.

Test
----

In the shift mode ``scan_en`` and ``test_mode`` are high, both clocks run
at 100 MHz and ``rst_n`` is held high. The engine has 40 scan chains; the
interface specification lists them. Every clock gate's test enable is
``scan_en``.
