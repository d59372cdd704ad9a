.PHONY: bench

bench:
	signoff run signoff/rqb_top.toml -j 4 --only design,bench --out build/tb/signoff
