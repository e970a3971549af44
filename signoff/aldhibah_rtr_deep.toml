include = "signoff/deep/common.toml"
