# release 1.2, the 130 MHz grade
# only what differs from release 1.0's settings, each with the path that called for it
