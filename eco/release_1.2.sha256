43ce6f39666427050a0ad0d4844e50735513aef7239dab98592904d9050085bb  griffon_csd.def
