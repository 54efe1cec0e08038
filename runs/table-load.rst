Table load and hash polynomials
===============================

Run: ``python3 model/table_load.py`` (131 s on 4 processes, report in
``runs/table_load.txt``).

The Monte Carlo keeps each table at a constant load under churn, one delete for every
insert, with software moving a stashed key back as soon as one of its slots frees. An
insert fails when both its buckets and the four-entry stash are full. With the first
polynomials (0x07 and 0x9B for forwarding, 0x1D and 0x2F for zoning) structured ID sets
failed far more often than random ones. A CRC is linear, so consecutive IDs span a
subspace of bucket rows, and with these pairs the low bits of port and area, or of S_ID
and D_ID, map to dependent rows in both banks. Four of the five first polynomials are also
divisible by x+1, which ties the parity of the two rows.

.. list-table::
   :header-rows: 1

   * - table, at stress load
     - first pair
     - chosen pair
   * - forwarding, 64 ports an area
     - 0x07/0x9B: 1.1e-1 failures an insert
     - 0xDF/0x4D: 2.7e-3
   * - zoning, 32 targets a host
     - 0x1D/0x2F: 2.4e-1
     - 0x6F/0x7F: 2.2e-3

The RTL package, the model and the specification now use 0xDF/0x4D and 0x6F/0x7F. At a
bound of 1e-4 failures an insert the rated loads are 384 forwarding entries of 1,024
(0.375) and 90 zoning entries of 512 (0.175); doc/table_load.rst gives the full tables.
