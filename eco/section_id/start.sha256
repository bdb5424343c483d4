1e985d6ec6320f41f864c364c3ac393add664a1ff90b337110a7bbd1e55a5178  7_finish.def
9abdcfc6a36e4da7ff792c4d6057dfb9cdd693ffd66b31bd94583187f2c6d048  7_finish.v
