Pictures
========

The pictures in this folder are generated: ``make doc-pictures`` draws each
placed level with OpenROAD and scales it down. They were last made from the
placement of commit d8573bb.
