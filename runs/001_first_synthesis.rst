=================================
001: first synthesis, entry count
=================================

The first synthesis of the whole RTL, at the slow corner with the 8 ns clock,
gave 79,470 cells and 16,693 registers with 16 stream entries a port, against
the plan's estimate of about 31,000 cells and 6,500 registers. After a first
reduction of the gate sequencer, commit f32846f gives the figures below. The stream table
is the part that the entry count moves: about 110 registers an entry and port.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Registers
     - Cell and macro area (mm2)
     - Source
   * - 16
     - 77,244
     - 15,839
     - 2.366
     - synthesis of f32846f with the parameter overridden
   * - 8
     - 71,749
     - 14,079
     - 2.233
     - synthesis of f32846f
   * - 32
     - about 88,200
     - about 19,400
     - about 2.63
     - estimate from the per-entry figures

Eight entries come nearest to 31,000 cells, so ``STREAM_ENTRIES`` is 8. The
rest of the excess is in the egress buffers' descriptor store and cut-through
buffers (about 2,900 registers a port) and in the gate sequencers' per-queue
look-ahead (1,457 registers a port after a first reduction from 1,981). The
block stays within the specification's size bar, and the outline follows the
measured area at RTL freeze. Registers by source file at 16 entries, before the gate sequencer's reduction:

.. code-block:: text

   queue_manager.sv   4090     classifier.sv   918
   gate_sequencer.sv  3889     time_counter.sv 657
   stream_table.sv    3664     async_fifo.sv   624
   rewrite_unit.sv    1496     ldi_control.sv  430

Synthesis estimated -1.35 ns on the path from the queue manager's late
queue to the transmission selection in egress B, with wires by fan-out only.
