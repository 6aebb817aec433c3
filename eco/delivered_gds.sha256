# Delivered GDS that the ECO is compared with: sha256, the path that make
# streams it to, its write time, and its delivery
ed7e737033666fdac0fc4175b1e39eefa0b1df49dbe69384b3a022f65d6b904f  build/core/final.gds  2026-12-24T12:53:46  release 1.1 core
949e33ae170c616ad4795a356142008397b155af3567e4ead456d9b3cfc5f8d5  build/chip/final.gds  2026-12-24T14:29:50  release 1.1 chip
