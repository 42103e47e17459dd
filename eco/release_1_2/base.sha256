# base.sha256 : SHA-256 of release 1.1's GDS, as its sign-off run wrote them
4aab273d72031be1364050c94ab225537de14ebb76deb739a92c797d1fc19cac fsp_engine
b899ed7cc5c1d5b56ad6c703bb4083535405b6ff53b9f7cb897fb9f9429ea7bb esposende_fsp
