# the region 62% full, its west end some 14 um further west
set injector_region  {0.67 0.62}
