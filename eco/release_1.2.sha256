aa1c1f9abe3369a0a83c808318ec72910e4d8489c2d95f1d4870026530ee63e7  griffon_csd.def
