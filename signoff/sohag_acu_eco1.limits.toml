include = "signoff/sohag_acu.limits.toml"
