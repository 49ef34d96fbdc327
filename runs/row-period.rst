.. ============================================================================
.. row-period.rst
.. Row period of the workload run before and after the load fix
.. ============================================================================

=====================
R3, R4: row period
=====================

The workload run streams consecutive 256-residue starting-node rows with
the bias stream one tile ahead and prints the row period. The first run
on the integrated RTL read ``FIGURE row_cycles 135430``, above the target
of 133,000.

A monitor in a scratch simulation showed every query starting 525 cycles
after the one before, 13 cycles late, with the next query's slot still
waiting for its gate beat. The partition set ``load_ready`` from the beat
in its input register and kept two beats of margin, so a gate beat, which
completes the slot of the query beat before it, was held until a second
slot was free, that is until the running query ended.

A tracker at the partition's load port now predicts the kind of the next
beat, counting a beat that transfers in the same cycle. A gate beat is
always taken, a query beat needs a free slot, a key or value beat needs
the SRAMs free, and a header waits for nothing.

=====  ==============  =======================
Run    row_cycles      Target
=====  ==============  =======================
R3     135,430         133,000 (missed)
R4     132,113         133,000 (met)
=====  ==============  =======================

All twelve bench runs pass in both. The margin left is 887 cycles, so the
only idle cycles in a row are the key load and the pipeline fill.
