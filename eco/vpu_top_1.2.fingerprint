# Written by eco/fingerprint.py from release 1.2's routed top (build/vpu_top/8_balance.def of v1.2).
design vpu_top
cells 201058
nets 45613
cells_sha256 d8549aee777f4a6dab9349062fed8b93d62fbddc9a59beec165fcd72875da3f1
