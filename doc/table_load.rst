Table load rating
=================

Each slice holds a forwarding table of two banks, each with 256 buckets of
two 64-bit slots (1,024 slots), and a zoning table of two banks, each with 256
buckets of one slot (512 slots). Each table also has a four-entry stash in
flops. A key can only be in its bucket in bank 0, its bucket in bank 1 or the
stash, and the row of each bucket is an 8-bit CRC of the key with the bank's
own polynomial. This section gives the number of entries that you can keep in
each table while entries come and go, and it fixes the hash polynomials.
Every slice holds the same copy of the tables, so the ratings apply to the
engine as a whole.

.. list-table:: Rated loads and hash polynomials
   :header-rows: 1

   * - Table
     - Slots
     - Rated load
     - Entries
     - Bank 0 polynomial
     - Bank 1 polynomial
   * - forwarding
     - 1,024
     - 0.350
     - 358
     - 0xDF
     - 0x4D
   * - zoning
     - 512
     - 0.175
     - 90
     - 0x6F
     - 0x7F

The polynomials are written without the x^8 term. The trunk hash keeps
0x31. At the rated load fewer than one insert in 10,000 fails, with random
IDs and with consecutive IDs alike. The figures come from the run
``python3 model/table_load.py``, which writes its report to
runs/table_load.txt.

Keeping a table within its rating
---------------------------------

The rating holds only when software places and moves entries as follows:

* Put a new key in the candidate bucket with more free slots, or in bank 0
  when both have the same number free.
* Put a key in a free stash entry only when all of its candidate slots are
  busy.
* When you delete an entry from a bucket, move the oldest stash entry that
  has this bucket as a candidate into the freed slot at once. Write the new
  place before you clear the stash entry. A lookup that meets the move
  matches both places, and the bank entry wins with the same result.
* Keep no more than the rated number of entries in a table.

An insert fails when it finds both of its buckets and the whole stash full.
You then have to rebuild the table, for example by moving entries between
their two candidate buckets. The rating counts such an insert as a failure
and does not model the rebuild.

Why the stash sets the rating
-----------------------------

The bank slots behave like the selector cells at the ends of a network in
"The Hashnet Interconnection Scheme", Section 2. There the last connection
into a loaded network fails when every cell reachable from its terminal is
busy, and with a fraction U of the cells unused and independent wiring the
chance is the busy fraction raised to the number of reachable cells. Here
the busy fraction is the load L = 1 - U, and a key reaches d slots, so an
insert is blocked with a probability of about L^d. The forwarding table has
d = 4 and the zoning table d = 2.

A blocked insert is not yet a failure, because the key goes to the stash.
It is the stash that fills under steady churn, where every insert is matched
by one delete at a constant number n of entries. A stashed key leaves when it
is deleted, or when the entry in one of its d candidate slots is deleted and
software moves the key back. Each of these d + 1 entries is the one deleted
with probability 1/n per insert, so a key stays about n / (d + 1) inserts in
the stash. The mean stash demand is then about L^d n / (d + 1). For the
zoning table at L = 0.3 (154 entries) this is 0.09 x 154 / 3 = 4.6 entries,
more than the four places, although only 9 percent of inserts are blocked.
A rating by the blocking of one insert would therefore be far too high.

Each table is instead rated by the probability that an insert fails. Taking
the stash as four servers that each key leaves independently, the Erlang
loss formula B gives an estimate of that probability.

.. math::

   P_{fail} \approx L^d B\left(4, \frac{L^d n}{d + 1}\right),
   \qquad
   B(s, a) = \frac{a^s / s!}{\sum_{k=0}^{s} a^k / k!}

The estimate assumes independent slots. The Monte Carlo below measures the
real tables with the real CRCs.

Monte Carlo
-----------

The run ``python3 model/table_load.py`` fills a table to a load and then
churns it. Each step inserts a new key by the rules above and deletes a
random older entry, moving a stashed key back into the freed slot. An insert
that fails leaves the table as it was. The run records, for every insert,
whether both buckets were full, how many stash entries were busy and
whether the insert failed. It uses four processes and fixed seeds, so every
rerun gives the same report, in about eight minutes.

.. list-table:: Monte Carlo settings
   :header-rows: 1

   * - Setting
     - Value
   * - keys of a random set
     - a new key at every insert
   * - keys of a structured set
     - a fixed block of 2n, with n of them live at a time
   * - burn-in after the fill
     - 5n inserts
   * - measured inserts per run
     - 500,000
   * - runs per load and key set
     - 40
   * - failure limit
     - 1e-4 per insert, bound included

A random set draws the fabric, the D_ID and, for zoning, the S_ID at random
for every insert, so a deleted key does not come back. The structured sets
are the consecutive IDs to which a linear hash is least kind, all in one
fabric. New keys would break the run of consecutive IDs, so each structured
run keeps a fixed block of 2n of them and inserts the absent half again.
The runs of a structured set cycle through five splits of the IDs.

.. list-table:: Structured key sets
   :header-rows: 1

   * - Table
     - Keys
     - Splits
   * - forwarding
     - D_IDs with ports 0 to p - 1 in consecutive areas of one domain
     - p = 8, 16, 32, 64, and one run of consecutive D_IDs
   * - zoning
     - consecutive host S_IDs, each paired with t consecutive target D_IDs
     - t = 2, 4, 8, 16, 32

Hash polynomials
----------------

A CRC is linear, so it maps a set of consecutive IDs, which differ only in
their low bits, onto a linear subspace of bucket rows. When the low bits of
two fields (the port and the area of a D_ID, or the D_ID and the S_ID of a
zoning key) are linearly dependent modulo the polynomial, many keys of such
a set share one bucket. The run measures this as a deficiency. For every
split of up to 12 bits between the low bits of two fields, it takes the rank
of the bank's hash on those bits and counts how far it falls short of the
largest possible rank. The deficiency is that shortfall summed over all
splits, for bank 0, bank 1 and both banks together. The field pairs are the
port with the area and with the domain of a D_ID, and the D_ID with the S_ID
and the DA with the SA of a zoning key.

The run screens pairs of candidate polynomials at a load above the rating
(0.45 for forwarding, 0.25 for zoning), where failures are frequent enough to
compare. The candidates are the common CRC-8 polynomials 0x07, 0x9B, 0x1D,
0x2F and 0x31, the pair in use and the three odd polynomials of least
deficiency. For each pair the run takes the worst failure rate over the
random set and each structured split. Among the pairs whose worst rate lies
within three standard errors of the best pair's, it keeps the pair in use,
or else takes the pair of least total deficiency. A rerun keeps the pairs
that it chose.

.. list-table:: Polynomial screen, forwarding at load 0.45 (461 entries)
   :header-rows: 1

   * - Bank 0
     - Bank 1
     - Deficiency
     - Failure, random
     - Failure, structured
     - Worst set
     - Worst failure
   * - 0xDF
     - 0x4D
     - 1 / 3 / 0
     - 1.0e-2
     - 3.3e-6
     - random
     - 1.0e-2
   * - 0x9B
     - 0xDD
     - 14 / 3 / 0
     - 9.7e-3
     - 0
     - random
     - 9.7e-3
   * - 0x1D
     - 0x2F
     - 25 / 11 / 0
     - 1.0e-2
     - 8.7e-4
     - random
     - 1.0e-2
   * - 0x9B
     - 0x1D
     - 14 / 25 / 0
     - 1.0e-2
     - 4.6e-3
     - p = 64
     - 2.3e-2
   * - 0x07
     - 0x9B
     - 49 / 14 / 0
     - 1.0e-2
     - 2.8e-2
     - p = 64
     - 1.1e-1

.. list-table:: Polynomial screen, zoning at load 0.25 (128 entries)
   :header-rows: 1

   * - Bank 0
     - Bank 1
     - Deficiency
     - Failure, random
     - Failure, structured
     - Worst set
     - Worst failure
   * - 0x6F
     - 0x7F
     - 2 / 3 / 0
     - 5.8e-3
     - 1.3e-4
     - random
     - 5.8e-3
   * - 0x31
     - 0x1F
     - 16 / 4 / 3
     - 5.6e-3
     - 2.0e-4
     - random
     - 5.6e-3
   * - 0x07
     - 0x9B
     - 11 / 46 / 0
     - 5.8e-3
     - 1.3e-2
     - t = 8
     - 5.9e-2
   * - 0x1D
     - 0x2F
     - 46 / 35 / 0
     - 5.6e-3
     - 8.3e-2
     - t = 32
     - 2.4e-1
   * - 0x9B
     - 0x1D
     - 46 / 46 / 0
     - 5.7e-3
     - 2.9e-1
     - t = 16
     - 6.6e-1

All pairs fail alike on random IDs, within 15 percent of one another.
On consecutive IDs the pairs of large deficiency, such as 0x07/0x9B and
0x9B/0x1D, fail far more often, up to 24 times the worst rate of the chosen
forwarding pair and 115 times that of the chosen zoning pair. The pairs
0x9B/0xDD and 0x31/0x1F have the lowest measured rates, but they differ from
the pairs in use by less than the spread of the runs, and the rule then keeps
the pair in use. The report in runs/table_load.txt lists all 45 pairs of
each table.

Load rating
-----------

The tables below give, for each load, the blocking estimate L^d, the
measured fraction of inserts that found both buckets full, the mean number
of busy stash entries, the failure estimate from the formula above, the
measured failure rate and its bound. Each measured figure comes from 40
runs of 500,000 inserts (20,000,000 in all), so a rate of 0 means no failure
at that load, and a single failure would read 5e-8. The bound is the failure
rate plus two standard errors of the mean over the 40 runs, which gives
about 97.5 percent confidence that the true rate lies below it. Failures
come in bursts while the stash is full, so the spread is taken from the
runs, and never below the Poisson error of the failure count.

.. list-table:: Forwarding, polynomials 0xDF and 0x4D
   :header-rows: 1

   * - Load
     - Entries
     - L^4
     - Blocked, random
     - Blocked, structured
     - Stash, random
     - Stash, structured
     - Failure estimate
     - Failure, random
     - Bound, random
     - Failure, structured
     - Bound, structured
   * - 0.300
     - 307
     - 8.1e-3
     - 4.0e-3
     - 1.9e-5
     - 0.24
     - 0.00
     - 1.3e-5
     - 1.0e-6
     - 1.5e-6
     - 0
     - 1.0e-7
   * - 0.325
     - 333
     - 1.1e-2
     - 6.5e-3
     - 5.5e-5
     - 0.43
     - 0.00
     - 6.7e-5
     - 9.5e-6
     - 1.1e-5
     - 0
     - 1.0e-7
   * - 0.350
     - 358
     - 1.5e-2
     - 9.9e-3
     - 1.7e-4
     - 0.71
     - 0.01
     - 2.9e-4
     - 7.3e-5
     - 7.8e-5
     - 0
     - 1.0e-7
   * - 0.375
     - 384
     - 2.0e-2
     - 1.5e-2
     - 4.5e-4
     - 1.11
     - 0.03
     - 9.8e-4
     - 3.9e-4
     - 4.0e-4
     - 0
     - 1.0e-7
   * - 0.400
     - 410
     - 2.6e-2
     - 2.1e-2
     - 1.3e-3
     - 1.61
     - 0.10
     - 2.7e-3
     - 1.5e-3
     - 1.6e-3
     - 3.0e-7
     - 8.1e-7
   * - 0.425
     - 435
     - 3.3e-2
     - 2.8e-2
     - 2.7e-3
     - 2.12
     - 0.23
     - 6.1e-3
     - 4.4e-3
     - 4.4e-3
     - 1.2e-6
     - 2.0e-6
   * - 0.450
     - 461
     - 4.1e-2
     - 3.8e-2
     - 4.4e-3
     - 2.60
     - 0.41
     - 1.2e-2
     - 1.0e-2
     - 1.0e-2
     - 7.4e-6
     - 1.5e-5

.. list-table:: Zoning, polynomials 0x6F and 0x7F
   :header-rows: 1

   * - Load
     - Entries
     - L^2
     - Blocked, random
     - Blocked, structured
     - Stash, random
     - Stash, structured
     - Failure estimate
     - Failure, random
     - Bound, random
     - Failure, structured
     - Bound, structured
   * - 0.100
     - 51
     - 1.0e-2
     - 5.3e-3
     - 0
     - 0.09
     - 0.00
     - 3.0e-7
     - 0
     - 1.0e-7
     - 0
     - 1.0e-7
   * - 0.125
     - 64
     - 1.6e-2
     - 9.7e-3
     - 0
     - 0.20
     - 0.00
     - 5.8e-6
     - 5.0e-7
     - 8.4e-7
     - 0
     - 1.0e-7
   * - 0.150
     - 77
     - 2.3e-2
     - 1.5e-2
     - 1.0e-3
     - 0.39
     - 0.03
     - 5.8e-5
     - 7.6e-6
     - 8.9e-6
     - 0
     - 1.0e-7
   * - 0.175
     - 90
     - 3.1e-2
     - 2.3e-2
     - 5.2e-4
     - 0.67
     - 0.02
     - 3.6e-4
     - 8.2e-5
     - 8.6e-5
     - 0
     - 1.0e-7
   * - 0.200
     - 102
     - 4.0e-2
     - 3.1e-2
     - 1.4e-3
     - 1.01
     - 0.05
     - 1.5e-3
     - 4.5e-4
     - 4.6e-4
     - 9.5e-7
     - 2.3e-6
   * - 0.225
     - 115
     - 5.1e-2
     - 4.0e-2
     - 4.8e-3
     - 1.48
     - 0.18
     - 4.5e-3
     - 1.9e-3
     - 2.0e-3
     - 7.4e-5
     - 2.0e-4
   * - 0.250
     - 128
     - 6.3e-2
     - 5.2e-2
     - 7.0e-3
     - 1.97
     - 0.28
     - 1.1e-2
     - 5.8e-3
     - 5.9e-3
     - 3.5e-4
     - 9.4e-4

The measured blocking of random IDs is below L^d, by a quarter to a third at
the rated loads and by less at higher loads, because the placement rule
evens out the buckets of a pair. With the chosen polynomials the consecutive
IDs block far less often than random ones, because each bank spreads them
evenly over its rows. The random IDs therefore set the rating. The estimate
overstates the failure rate for the same reason that L^d overstates the
blocking, by about four times at the rated loads and by less at higher
loads.

The rated load of a table is the highest load at which the bound of this and
every lower load is below 1e-4 for both key sets. At the rated loads the
bound is 7.8e-5 for forwarding and 8.6e-5 for zoning, and at the next load
up the measured rate is 3.9e-4 and 4.5e-4. A failed insert costs a table
rebuild, and at this limit a full forwarding table can turn over about 28
times (10,000 inserts of 358 entries) before one rebuild is expected.
Because the failure rate rises more than twentyfold between the rated load
and 0.05 above it, a limit of 1e-3 would rate only 384 forwarding and 102
zoning entries.

What the rating leaves out
--------------------------

The run models one delete for each insert at a constant load. It does not
model bursts of inserts above the rated count, moves of bank entries between
their two buckets, or key sets with other structure than the splits above.
A table kept well below its rated count has a large margin, because the
failure rate falls at least tenfold for every 0.05 of load.
