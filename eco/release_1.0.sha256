fb1be173d3647eaafc06d2111007bd58e56a3e453badff84e9fbb79dee479ef9  build/views/nacalar_cic.v
d3c86f8b3bf1d8dc2da0834c71be77b2ac0967de2f7696bef85ca9227c09313a  build/views/nacalar_cic.pg.v
