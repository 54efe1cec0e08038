Table load and hash polynomials
===============================

First run: ``python3 model/table_load.py`` (131 s on 4 processes). Its report in
``runs/table_load.txt`` has since been replaced by the run of the next section.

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
bound of 1e-4 failures an insert the first run rated 384 forwarding entries of 1,024
(0.375) and 90 zoning entries of 512 (0.175). The next section lowers the forwarding
rating.

A new random key at every insert
--------------------------------

Run: ``python3 model/table_load.py`` (465 s on 4 processes, report in
``runs/table_load.txt``). A second run of the same script gave a byte-identical report.

The first run drew the keys of each random run from a fixed set of 2n keys, of which the
absent half was inserted again and again. The failure rate depends on the size of that set,
and nothing in the placement rules limits software to such a set. With a new random key at
every insert, 384 forwarding entries fail 3.9e-4 of inserts, four times the limit. A separate
implementation of the CRC definition and the placement rules, written for this check and not
kept in the repository, gave the same picture at 384 entries, 2,000,000 inserts each: a fixed
set of 2n keys 1.5e-5, 4n 1.5e-4, 10n 2.6e-4, new keys 4.1e-4, and new keys with ideal
random rows in place of the CRCs 3.9e-4. The polynomials are therefore not the cause.

The random runs now draw a new key at every insert. The structured runs keep their fixed
blocks of 2n consecutive IDs, because new keys would break the consecutive structure. In the
separate implementation, blocks of 4n and 10n stayed at or below 1.1e-5 at 358 forwarding
and 90 zoning entries. Each load now runs 40 runs of 500,000 inserts per key set instead of
10 of 200,000, and it passes only when the failure rate plus two standard errors over the
runs is below 1e-4.

.. code-block:: text

   Load rating, forwarding table, polynomials 0xdf and 0x4d, 40 runs of 500000 inserts per key set
     load entries       L^d block rnd block str stash rnd stash str  fail est  fail rnd bound rnd  fail str bound str
    0.350     358  1.50e-02  9.91e-03  1.70e-04     0.709     0.012  2.87e-04  7.33e-05  7.80e-05  0.00e+00  1.00e-07
    0.375     384  1.98e-02  1.47e-02  4.45e-04     1.109     0.034  9.79e-04  3.90e-04  4.03e-04  0.00e+00  1.00e-07
   Rated load 0.350 (358 entries): the highest load at which this and every lower load fail fewer than 1e-04 inserts, bound included
   Load rating, zoning table, polynomials 0x6f and 0x7f, 40 runs of 500000 inserts per key set
    0.175      90  3.06e-02  2.26e-02  5.15e-04     0.665     0.015  3.59e-04  8.17e-05  8.60e-05  0.00e+00  1.00e-07
    0.200     102  4.00e-02  3.05e-02  1.41e-03     1.014     0.047  1.50e-03  4.48e-04  4.62e-04  9.50e-07  2.30e-06
   Rated load 0.175 (90 entries): the highest load at which this and every lower load fail fewer than 1e-04 inserts, bound included

.. list-table::
   :header-rows: 1

   * - figure
     - first run (fixed sets of 2n keys)
     - this run (new random keys)
   * - forwarding rated load
     - 0.375 (384 entries)
     - 0.350 (358 entries)
   * - forwarding failure, random, at 358 / 384 entries
     - 1.5e-6 / 3.3e-5
     - 7.3e-5 / 3.9e-4
   * - zoning rated load
     - 0.175 (90 entries)
     - 0.175 (90 entries)
   * - zoning failure, random, at 90 / 102 entries
     - 2.0e-5 / 1.5e-4
     - 8.2e-5 / 4.5e-4
   * - worst failure at the stress load, 0xDF/0x4D / 0x6F/0x7F
     - 2.7e-3 / 2.2e-3
     - 1.0e-2 / 5.8e-3
   * - polynomials chosen
     - 0xDF/0x4D, 0x6F/0x7F
     - unchanged
   * - inserts per load and key set
     - 2,000,000
     - 20,000,000

The figures in the middle column come from the first run, and those in the right column from
this run, whose tables doc/table_load.rst now gives. The rated forwarding load falls by
26 entries, and a limit of 1e-3 would now rate 384 forwarding and 102 zoning entries. At 358
entries the separate implementation gave 6.9e-5 over 20,000,000 inserts, and this script with
other seeds gave 6.7e-5, both within two standard errors of the 7.3e-5 above.

The slice testbench's load run (+test=load), which is part of the specification's limits and
is not changed here, still fills the tables with 384 forwarding and 90 zoning entries of
consecutive IDs, and its comment still names 384 as the rated load. That is 26 forwarding
entries above the new rating. It places all 384 with none in the stash (sign-off's slice bench
on commit e90ba05), as consecutive IDs fail far less often than random ones. No run of the
bench fills the table to 358 entries or inserts random IDs under churn. The rating leaves out
the same cases as before (bursts above the rated count, moves between buckets, other
structure).
