d1954745dab69a6d7a4708a2af2fc54f6c6a3f80b1fe7abb7ae950cfc2314d98  mbm_port/results/6_final.def
d1954745dab69a6d7a4708a2af2fc54f6c6a3f80b1fe7abb7ae950cfc2314d98  mbm_port_revb/results/6_final.def
8c510e4c098330ec74d5a8f36267ff225eec96b40717cbee85a20a922ced0508  mbm_top/results/6_final.def
51dd651c58078d199627dc5ba74d0d926089ff8e2a7f91dba1dd53336e961136  mbm_top_revb/results/6_final.def
