Pictures
========

The pictures in this folder are generated: ``make doc-pictures`` draws each
routed level with OpenROAD and scales it down. They were last made from the
routed levels of commit 7ee6b7f.
