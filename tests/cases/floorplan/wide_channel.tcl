# Channel wider than allowed

set channel_width 14.0
