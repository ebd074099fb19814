# outlines of the eight-channel derivative, derived in the specification from the first synthesis
# of both levels: four channels across a square core at 52%, with three power channels and two
# side strips, and two rows about the spine
set channel_outline {498.72 767.34}
set core_outline {2104.32 2105.46}

# interface bands
# the band above the loop sram carries the broadcast and the returns of two upper channels to
# the sram's east end; at release 1.0's 40.32 um the global router found it full there and took a
# return net 2.2 mm up a power channel, over a channel and back
set interface_band 60.48
