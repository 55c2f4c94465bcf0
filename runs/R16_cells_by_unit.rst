==========================================
R16 Cells by unit
==========================================

.. ------------------------------------------------------------------
.. R16_cells_by_unit.rst : synthesis with the largest units kept apart
.. ------------------------------------------------------------------

``make synth-units`` at commit 6136c30 synthesized the frozen RTL with
the select ports, the window array, the register file and the MAC units
kept apart, each with the ports of its text, so that their cells can be
counted. The block's own synthesis is flat and leaves most logic cells
without a unit in their names.

::

    fulmar_select_port       3616 cells x 4
    fulmar_window_array      4199 cells x 1
    fulmar_registers         3990 cells x 1
    fulmar_mac_unit           525 cells x 4
    fulmar                  32662 cells x 1
    synth_cells     57415

The whole comes to 57,415 cells, 44 more than the flat synthesis
(57,371), since nothing is optimised across the kept borders. The four
select ports are a quarter of the block, the largest part, as R01
estimated (about 13,000 cells then). The specification's section 6.5
gives the table.

The breakdown was not repeated on the kit update, whose ECO swaps and
adds cells after synthesis (R11).
