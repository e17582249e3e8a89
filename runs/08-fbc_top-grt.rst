08: partition pins closed in their abstracts
============================================

The first global route of the top stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/ret_data[0] (fbc_slice). 4153 pins have none
   (fbc_enc/wb_beats[0] N: 1, ...

Every signal pin of both partitions was shut in. The abstracts written before routing closed each
layer up to the partition's top layer with one obstruction over the die, and that obstruction
covered the pins too. Written with the occupied layers blocked instead, the routed abstract did the
same, since a routed partition uses every layer:

.. code-block:: text

   LAYER M4 ;
    RECT  0 -0.017 129.216 88.577 ;

Two ways of writing the routed abstract were tried first. Keeping each busy layer's shapes within
2 um of the edge and closing the rest left 64 pins without access, and the same with the shapes
grown by a factor of 1 instead of 10 left 81, because the writer still merges the wires beside the
pins into rectangles that cover them:

.. code-block:: text

   ret_data[12] M4 [129.084, 83.616, 129.168, 83.64]
       M4 [129.084, 82.896, 129.168, 87.0]

The abstract is now written that way, and each pin's rectangle, grown by the layer's spacing of
0.024 um, is then cut out of every obstruction on its layer (``flow/common/open_pins.tcl``). The
partition's wires of other nets keep at least that spacing from the pin, so only empty room is
opened. Cutting the bare pin rectangle, without the spacing, left 156 pins without access, since a
wire on the pin then touched the obstruction beside it. With the spacing, the top's global route
found access to every pin.

The top's global route then ran into overflow far beyond anything that repair or detailed routing
could take, with 25% of each layer from M2 to M7 held back by the router's adjustments:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 1968524 tracks on 373057 gcell edges,
   232589 edges short of tracks.
   [INFO GRT-9038] Overflow: 1712769 tracks on 700917 gcell edges, 441258 edges short of tracks.

The run was stopped after four rounds in which the overflow stayed at about 1.7 million tracks.
Its cause was not traced yet. The top has about 107,000 cells in the west column, the spine and
the channels, about 30% of them hold and repair buffers, and over the partitions it has only M6 and
M7 (slices) or M7 (encoder), while the read data (512 bits to four slices), the four 320-bit
returns and the encoder's 512-bit write data all cross the spine or the channels. A congestion map
of the first round, the share of each net group and the top's own strap layers are the first
things to read.
