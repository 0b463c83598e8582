# Synthesis traces no clock through the root multiplexers and gates, so this
# copy of the flow constraints starts each clock at its root cell. The
# registers behind the roots then get their timing and their clock gates.
set clocks_at_roots 1
source [file dirname [info script]]/flow.sdc
