Runs
====

Each row is one run of the flow. Slack figures are at SS in func mode unless the record says
otherwise. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 2c396ca
     - Synthesis, LAYER_BYTES 64
     - +98
     - 0
     - \-
     - \-
     - \-
     - 7,872
     - :doc:`001-trial-synthesis`
   * - 001
     - 2c396ca
     - Synthesis, LAYER_BYTES 40
     - +143.5
     - 0
     - \-
     - \-
     - \-
     - 7,330
     - :doc:`001-trial-synthesis`
