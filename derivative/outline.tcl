# outlines of the eight-channel derivative, derived in the specification from the first synthesis
# of both levels: four channels across a square core at 52%, with three power channels and two
# side strips, and two rows about the spine
set channel_outline {498.72 767.34}
set core_outline {2104.32 2105.46}
