drc-seeds: the DRC draws that have judged each released layout
==============================================================

Sign-off's ``drc`` check runs the deck on the windows that its seed draws,
a fifth of a top's die and more of a partition's, so a second draw of an
unchanged layout adds windows only with a seed that has not judged it yet.
This list holds, for every layout that a release delivered, the seeds that
have judged it and the runs that drew them. A layout keeps its row while
its DEF is unchanged; a later release that carries it over unchanged draws
it with the lowest seed that its row does not hold yet
(``make drc-second-draw RELEASE_SEED=<seed>``), and adds that seed here.

Read from the release records ``release-1.0``, ``release-1.1`` and
``release-1.1.1``; seed 0 is the whole sign-off run's own draw.

===============  ========================  ===============  ==================================
Level            Layout first released in  Seeds drawn      Runs
===============  ========================  ===============  ==================================
trie_bank        1.0                       0                ``release-1.0``
aggregator       1.0                       0                ``release-1.0``
gbe_top          1.0                       0                ``release-1.0``
gbe_top_final    1.0                       0                ``release-1.0``
trie_bank        1.1, unchanged in 1.1.1   0, 0 again       ``release-1.1``, ``release-1.1.1``
aggregator       1.1, unchanged in 1.1.1   0, 0 again       ``release-1.1``, ``release-1.1.1``
gbe_top          1.1, unchanged in 1.1.1   0, 1, 0 and 1    ``release-1.1``, ``release-1.1.1``
                                           again
gbe_top_final    1.1                       0, 1             ``release-1.1``
gbe_top_final    1.1.1                     0, 1             ``release-1.1.1``
===============  ========================  ===============  ==================================

Release 1.1.1 carried three layouts of release 1.1 over unchanged and drew
them again with the seeds that had already judged them, so that draw most
likely judged no new window (README, Known weaknesses). Release 1.2 lays
out every level of both revisions anew with spare cells, so each of its
layouts starts a new row with the whole sign-off's seed 0 and, for the two
tops, the release run's seed 1.
