# Core density rules

# Judge the block alone
# AFil.g, TM1.c and TM2.c are written for a whole die, so they stay pending here
# and the chip's sign-off judges them.
include = "signoff/gunnlod_core.toml"

[decks]
density = true
