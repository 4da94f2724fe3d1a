include = "signoff/sohag_acu_1g15.limits.toml"
