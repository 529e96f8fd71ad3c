5522b327bdd2d8d63539843238517bcc8c7144abb14b67636eadad22aae2ce51  build/tyr_part/final.def
036116eb9e524095872a9d0429a57b01c0642512b771f326126331ca5a20dfd1  build/tyr_snd/final.def
