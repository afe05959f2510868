.. list-table::
   :header-rows: 1

   * - stage
     - build 1 hash
     - build 2 hash
     - same
     - build 1 figures
     - build 2 figures
   * - synthesis
     - daca0f2ee93c
     - daca0f2ee93c
     - yes
     - 
     - 
   * - floorplan
     - e4b192888f13
     - e4b192888f13
     - yes
     - 
     - 
   * - power grid
     - eeb188f58d60
     - eeb188f58d60
     - yes
     - 
     - 
   * - placement
     - d97be9525c19
     - d97be9525c19
     - yes
     - cells 48710, area um2 6928.3
     - cells 48710, area um2 6928.3
   * - tree
     - 3e4f1d80d6f9
     - 3e4f1d80d6f9
     - yes
     - setup 5.7, hold FF 14.6, hold buffers 1732
     - setup 5.7, hold FF 14.6, hold buffers 1732
   * - route, global route
     - 
     - 
     - 
     - setup -53.3, hold FF -4.0
     - setup -53.3, hold FF -4.0
   * - route, repair
     - 
     - 
     - 
     - setup 21.3, hold FF 10.0
     - setup 21.3, hold FF 10.0
   * - route
     - ea90a42a1e1d
     - a3aa95a2c995
     - no
     - markers 0
     - markers 0
   * - closure, extracted before
     - 
     - 
     - 
     - setup 30.6, hold FF 4.7
     - setup 30.6, hold FF 4.7
   * - closure
     - 91d124a84cd7
     - a1c410ff8a16
     - no
     - setup 30.6, hold FF 7.4, hold buffers 12, route try 1: DRT-1231 on 1 pins; try 2: 0 markers
     - setup 30.6, hold FF 7.4, hold buffers 12, route try 1: DRT-1231 on 1 pins; try 2: 0 markers
   * - final (DEF)
     - cdaabbc393ff
     - cdaabbc393ff
     - yes
     - cells 45867, setup 30.6, hold FF 7.4
     - cells 45867, setup 30.6, hold FF 7.4
   * - change order (DEF)
     - bd74dc5296e8
     - bd74dc5296e8
     - yes
     - changed cells 70, setup 28.5, hold FF 7.4
     - changed cells 70, setup 28.5, hold FF 7.4
