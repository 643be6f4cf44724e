Integration notes
=================

These notes are for the team that places ``txd`` in the shader core. The GPU
has twelve copies, one per shader core, each a flat hard block with its own
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC. The hand-off views
are built by ``make views`` from the routed database.

Neighbours
----------

- The texture address unit fills the notch at the block's north-east corner
  and drives the request port. Request pins lie on the notch's two inner
  edges within about 30 um of the inner corner, and ``clk`` enters at that
  corner. The request port's external budget is 40% of the period, on the
  assumption that the address unit's launching registers sit beside the
  notch.
- The texture L1 is west of the block. The fetch and block response pins are
  on the west edge, with 50% of the period outside the block.
- The filter is south of the block. Texel output slot i leaves the south edge
  at about x = (i + 0.5) x W / 16, with 45% of the period outside. The texel
  outputs leave registers with no logic after them.
- The register ring enters and leaves on the west edge, in the ``ring_clk``
  domain, with 40% of the 4 ns period outside.

Obligations of the neighbours
-----------------------------

- The L1 answers every fetch exactly once with the fetch's tag, in any order.
  It must be on the block's core reset and drop this block's outstanding
  fetches when ``rst_n`` is asserted. A response that arrives after the
  reset for a tag that has since been fetched again would be taken as the new
  block, so an L1 that breaks this rule returns wrong texels. A stray
  response for a tag with no fetch outstanding is harmless: it is dropped and
  counted.
- The address unit and the filter are on the same core reset and drop their
  transfers in flight.
- Requests give coordinates inside the footprint for every masked slot.
- ``scan_en`` and ``scan_mode`` are held low in functional operation.
- Each reset pin is held low for at least 4 cycles of its own clock, with its
  clock running.
- The ring master addresses this node by its hop count from the master. The
  node adds one ``ring_clk`` cycle of latency.

Power, clocks and test
----------------------

- VDD and VSS enter on M9 pins over the whole block. M8 and M9 carry the
  block's mesh, and signals use M1 to M7 only, so the top may route over the
  block on M8 and M9 in the directions of its own grid.
- ``clk`` and ``ring_clk`` each have their own tree inside the block. The
  block's clock latency is in its Liberty views.
- There are 16 scan chains on ``clk`` (``scan_in[15:0]`` to
  ``scan_out[15:0]``) and one on ``ring_clk`` (``scan_in[16]`` to
  ``scan_out[16]``), muxed-D, shifted at 10 ns with ``scan_mode`` high.
- In test ``scan_mode`` stays high, and the tester drives both clocks at
  10 ns in shift and capture. ``scan_en`` is high in shift and low in
  capture, and is timed against both clocks like the scan inputs.
- In shift both reset pins are held high. In capture a pattern may hold either
  one low, which resets its domain at the capture edge through the
  synchronizer's bypass.
- The reset pins have no hold check in scan mode. The tester keeps each one
  stable around every rising edge of its own clock, in the window that
  :doc:`interface` gives under Scan test.
