Runs
====

One row per run of the layout flow. Slack figures are at SS with 5% OCV and
the mode's uncertainty. Hold is the worst hold slack at FF. Area is the
standard-cell area in um2 (macros add 23,280 um2). A dash marks a figure that
the stage does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func / shift (ps)
     - TNS func (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - :doc:`r01-trial`
     - bd85e91
     - global and detailed placement
     - -75 / +276
     - -1,057
     - \-
     - \-
     - \-
     - 79,992
     - 12,350
