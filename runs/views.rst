Hand-off views
==============

views-1: the views of the signoff-5 layout
------------------------------------------

``make views`` wrote every view from the final database of route-8, the layout that
signoff-5 passed, in 77 to 84 s on four threads, and ``make view-check`` passed in 34 to
40 s. With the functional constraints, the worst setup slack that the layout tool
reads on the database at SS, 16.8 ps, equals the flow's own final figure of route-8, so
the views stand for that layout::

  views: build/views/pdcch_frontend.lef, 263 pins, blockages on M1 to M7
  views: build/views/pdcch_frontend_pins.tsv, 48 core, 38 east, 97 north, 126 west
  views: build/views/pdcch_frontend.sdc, 22 port delays, 8 exceptions
  pass  ss: 464 port figures of the model within 2 ps or 1% of the flat layout's, largest gap +0.50 ps (soft_data[21] clock to output)
  pass  tt: 464 port figures of the model within 2 ps or 1% of the flat layout's, largest gap -0.26 ps (soft_data[21] early clock to output)
  pass  ff: 464 port figures of the model within 2 ps or 1% of the flat layout's, largest gap -0.27 ps (soft_tag[9] early clock to output)
  note  GDS holds fakeram7_256x256, fakeram_256x128 as empty cells, because the kit has no layout for its SRAMs
  VIEW CHECK PASSED

Two builds gave the same LEF, pin order, constraints and models byte for byte, and
``signoff run --only rebuilt`` passed the committed copies (6 of 6).

Three findings decided how the views are written.

The model writer derates setup and hold arcs but not delay arcs. With the functional
constraints' 5% derates, the setup of ``tone_data[5]`` at SS came out about 20 ps higher
than without them, while the clock to output of ``soft_valid`` stayed the same, so a derated
model would have been off the flat layout by about 5% on every output. The models are
written from constraints without derates or port drivers, and the flat timing of the
check has none either.

The abstract from the layout tool blocks every used layer over the whole die, M8 and M9
and the implant layers included. A block over M8 and M9 would stop the modem's mesh from
reaching the supply pins, so ``scripts/views.py`` keeps the blockages of M1 to M7 only and
adds the site and the symmetry, which the abstract lacks.

The flow's merged GDS holds the two SRAM masters as empty cells, because the platform has
no layout for them (its merge step allows them empty). The check reports them as a note
and fails any other empty or missing master.

.. list-table:: Model against flat timing at SS (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flat timing
     - Figures
     - Beyond 2 ps
     - Largest gap
   * - Same timer as the model writer (the check)
     - 464
     - 0
     - 0.50
   * - OpenSTA on the DEF and SPEF (by hand)
     - 464
     - 53
     - 26.4 (``ahb_hwdata[2]`` setup)

The 53 figures are the setup and hold of AHB inputs and the hold of ``soft_ready``, and
the model is above OpenSTA in every one of them, because the model writer adds a delay
for inputs of one cell that switch together. No figure is below OpenSTA's by more than
0.14 ps. TT and FF were not compared with OpenSTA.

The check was seen to fail on three bad views, each restored afterwards:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad view
     - Result
   * - The SS model written over the FF model (``tests/faults/mix_model_corners.py``)
     - ``FAIL  ff: 442 of 464 port figures differ from the flat layout``, exit 1; the
       ``[[fault]]`` entry of it passed ``signoff run --only faults`` in 93 s
   * - ``soft_ready`` moved by one M4 track in the LEF
     - ``FAIL  every pin has the DEF's direction, layer and shapes (1 differ:
       soft_ready)``, exit 1
   * - One buffer of the netlist renamed to the RVT flavour, which the design does not
       load
     - ``FAIL  113418 instances of 169 cells, each with a LEF view (none for
       BUFx4_ASAP7_75t_R)`` and ``1 unlinked``, exit 1

Not checked: the views in a modem-level layout, MX placement, and shift-mode timing
through the models, which have no scan arcs.

Route-13
--------

``make views`` and ``make view-check`` on route-13 passed: 464 port figures a corner,
largest gaps +0.51 ps (SS, ``soft_data[14]`` clock to output), -0.28 ps (TT) and
-0.22 ps (FF). Against OpenSTA's flat timing of the views' DEF and SS SPEF (OpenROAD,
SS only, TT and FF not compared), 54 of the 464 figures of the SS model lie more than
2 ps above it, all setup or hold times of AHB inputs, the largest 32.4 ps (setup of
``ahb_hwdata[0]`` and ``[1]``). Every other port agrees within 0.56 ps, and no model
figure lies more than 0.38 ps below OpenSTA. The eight unused AHB inputs, which
OpenSTA reports with a slack of 0 and the model without a path, were left out.
