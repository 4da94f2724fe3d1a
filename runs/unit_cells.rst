Cells by unit
=============

Synthesis keeps each unit as a module while it optimises across their borders, and its
cell usage report counts the library cells that end up in each module. ``make
unit-cells`` (``tools/unit_cells.py``) reads that report for the 1.06 GHz netlist and
writes the table below, which is generated and committed with its generator. Lane
units are summed over their four instances. The SRAM macros are left out. The RTL has
not changed since release 1.1, so the table stands for the released netlist (43,052
cells, as in runs rel11d-106).

.. include:: unit_cells_table.rst

The tracker holds 32 page entries of 40 bits and 4 QP entries of 24 bits, each with a
valid flag, which makes its 1,412 flops. Its compares do not appear in it, because
synthesis merges each lane's compares into that lane's verdict logic and the fill and
command compares into the miss unit and the top level. A one-off read of the netlist
(not committed) traced the 1,280 nets of the page keys to 5,126 inputs of lane-check
cells, 1,280 of miss-unit cells and 2,563 of cells at the top level. A tracker entry
that held either a page or a QP would need 64-bit compares with both keys of every lane.
Separate page and QP entries keep each compare at 40 or 24 bits, which is the cost that
``runs/tracker_depth.rst`` measured as about 400 cells a page entry.

The 5,721 cells at the top level are logic that synthesis moved out of the units across
their borders. The miss unit is the largest single instance, with its 8 slots of 40-bit keys
compared against four lanes' misses and the fill key in every cycle.

The first synthesis of the full RTL (``runs/tracker_depth.rst``) was counted only as a
whole, so this table is the first count by unit. It was not repeated for the 1.15 GHz
netlist, which synthesis maps 555 cells larger (``runs/grade_1g15.rst``).
