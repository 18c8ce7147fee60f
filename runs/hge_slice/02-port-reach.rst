Port registers within reach
===========================

After the fence, six port registers were still too far from their pins, all of the table-load port::

   info  tbl_data[90] register table_data\[90\]$_DFF_P_ at 52.4 um
   info  tbl_valid register table_valid$_SDFF_PP0_ at 51.2 um
   info  smp_valid register sample_valid$_DFF_P_ at 24.0 um

``table_data[90]`` sat at the south end of the strip, near the write port of bank 0, while its pin had been
placed 52 um further north. The valid registers have a reset gate in front of D, so the fence, which looked
only through buffers, had left them out.

The fence now looks past one gate in front of the register, and a pull step moves any port cell that ends more
than 15 um from its pin to the pin's row inside the strip before legalization.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - port registers over 20 um
     - 6
     - 0
   * - worst distance, um
     - 52.4
     - under 20
   * - setup WNS at the slow corner, ps (repair estimate)
     - +35.2
     - +45.8

The floorplan check passes on this placement, chains included (16 chains of 189 to 190 flops).
