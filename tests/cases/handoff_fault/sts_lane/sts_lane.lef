stand-in for the hand-off view check
