# expect: forbidden
# Read after flow/platform.rules. The stock platform bars sg13g2_sighold, and hold repair would take it again.
hold_buffer sg13g2_sighold "A bus keeper offered to hold repair as a delay"
