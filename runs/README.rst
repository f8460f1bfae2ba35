==========
Run table
==========

Every run that decided something has a record in this folder, named after the
run. The table gives the stage that each run reached and its main figures.
Setup and hold are worst slacks at the SS and FF corners from the run's own
reports, with ideal clocks before the clock tree. Overflow and DRC count come
from global and detailed routing, and area is the standard-cell area. The commit is the one whose files built the run; a run built on changes
not yet committed names the commit that landed them. Sign-off
figures are kept apart, in ``signoff.csv``, which the sign-off command writes.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
