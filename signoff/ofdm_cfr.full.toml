# the full outline's targets are the specification's, in ofdm_cfr.limits.toml
